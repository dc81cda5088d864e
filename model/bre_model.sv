`timescale 1ns/1ps

package bre_model_pkg;

  import bre_pkg::*;

  localparam int SETS = 128;
  localparam int MASK_CHOICES = 4;

  // ONE EXPECTED COPY
  class bre_expected_copy;
    bit [HANDLE_W-1:0] handle;
    bit [SET_W-1:0] set;
    bit [BITS-1:0] choices[$];     // copy bitstrings it may carry
    bit optional;                  // may never leave
    bit [PORTS-1:0] ports;         // ports it may leave on
    longint accepted;              // acceptance cycle
  endclass

  // COPIES STILL DUE TO ONE NEIGHBOR, OLDEST FIRST
  class bre_neighbor_list;
    bre_expected_copy due[$];
  endclass

  class bre_model;

    int unsigned errors;
    int unsigned print_limit;
    longint cycle;

    // Masks, with every value that a lookup may still see. No value means
    // that software has not written the mask yet.
    bit [BITS-1:0] mask_value [NEIGHBORS*SETS][MASK_CHOICES];
    int mask_count [NEIGHBORS*SETS];

    // Ports that each neighbor may be mapped to
    bit [PORTS-1:0] map_ports [NEIGHBORS];

    // Outstanding command
    bit command_open;
    bit command_map;
    int command_neighbor;          // -1 for a reserved target
    int command_set;
    bit [BITS-1:0] command_mask;
    int command_port;

    // A queue rather than a fixed array: the simulator loses queue pushes in
    // a fixed array of objects whose size is not a power of two.
    bre_neighbor_list lists [$];
    longint last_copy_cycle [NEIGHBORS];
    bit lane1_first;               // same-edge pairs alternate, lane 0 first after reset

    // Counters
    longint lookups;
    longint copies;

    function new();
      bre_neighbor_list list;
      errors = 0;
      print_limit = 40;
      cycle = 0;
      lookups = 0;
      copies = 0;
      for (int i = 0; i < NEIGHBORS * SETS; i++)
        mask_count[i] = 0;
      for (int g = 0; g < NEIGHBORS; g++) begin
        list = new();
        lists.push_back(list);
        map_ports[g] = PORTS'(1) << default_port(g);
        last_copy_cycle[g] = -1;
      end
      command_open = 0;
      lane1_first = 0;
    endfunction

    function int default_port(int g);
      return g % PORTS;
    endfunction

    function void error(string text);
      errors++;
      if (errors <= print_limit)
        $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, text);
      else if (errors == print_limit + 1)
        $display("ERROR further errors not printed");
    endfunction

    // MASK STATE
    function bit mask_known(int g, int set);
      return mask_count[g * SETS + set] > 0;
    endfunction

    function bit set_known(int set);
      for (int g = 0; g < NEIGHBORS; g++)
        if (!mask_known(g, set))
          return 0;
      return 1;
    endfunction

    function bit mask_certain(int g, int set);
      return mask_count[g * SETS + set] == 1;
    endfunction

    // Every bit that some value of the mask may hold
    function bit [BITS-1:0] mask_union(int g, int set);
      bit [BITS-1:0] all;
      int index;
      all = '0;
      index = g * SETS + set;
      for (int c = 0; c < mask_count[index]; c++)
        all |= mask_value[index][c];
      return all;
    endfunction

    // Bits held by any neighbor but g
    function bit [BITS-1:0] owned_by_others(int g, int set);
      bit [BITS-1:0] all;
      all = '0;
      for (int other = 0; other < NEIGHBORS; other++)
        if (other != g)
          all |= mask_union(other, set);
      return all;
    endfunction

    function void mask_add_choice(int g, int set, bit [BITS-1:0] value);
      int index;
      index = g * SETS + set;
      for (int c = 0; c < mask_count[index]; c++)
        if (mask_value[index][c] == value)
          return;
      if (mask_count[index] == MASK_CHOICES) begin
        error($sformatf("model: more than %0d possible masks for neighbor %0d set %0d", MASK_CHOICES, g, set));
        return;
      end
      mask_value[index][mask_count[index]] = value;
      mask_count[index]++;
    endfunction

    function void mask_settle(int g, int set, bit [BITS-1:0] value);
      int index;
      index = g * SETS + set;
      mask_value[index][0] = value;
      mask_count[index] = 1;
    endfunction

    // MAP STATE
    function int map_port(int g);
      for (int p = 0; p < PORTS; p++)
        if (map_ports[g] == (PORTS'(1) << p))
          return p;
      return -1;
    endfunction

    // COMMANDS
    // Called just before the CMD write: from then on a lookup may see the new value.
    function void command_issue(bit map, int slice, int target, int set, bit [BITS-1:0] mask, int port);
      command_open = 1;
      command_map = map;
      command_neighbor = target < N ? slice * N + target : -1;
      command_set = set;
      command_mask = mask;
      command_port = port;
      if (command_neighbor < 0)
        return;
      if (map)
        map_ports[command_neighbor] |= PORTS'(1) << port;
      else if (mask_known(command_neighbor, set))
        mask_add_choice(command_neighbor, set, mask);
    endfunction

    // The core has certainly taken the map write, so a later lookup is
    // issued after the map changes.
    function void command_taken();
      if (command_open && command_map && command_neighbor >= 0)
        map_ports[command_neighbor] = PORTS'(1) << command_port;
    endfunction

    // The answer read from STATUS. reset_seen says that a core reset overlapped
    // the command, so a map written before the reset is back at its default.
    function void command_answer(bit done, bit reset_seen);
      int g;
      g = command_neighbor;
      command_open = 0;
      if (g < 0)
        return;
      if (command_map) begin
        if (!done)
          map_ports[g] = PORTS'(1) << default_port(g);
        else if (reset_seen)
          map_ports[g] = (PORTS'(1) << command_port) | (PORTS'(1) << default_port(g));
        else
          map_ports[g] = PORTS'(1) << command_port;
      end else if (done) begin
        mask_settle(g, command_set, command_mask);
      end
    endfunction

    // The answer was discarded by an APB reset: either outcome stays possible.
    function void command_lost();
      command_open = 0;
    endfunction

    // ACCEPTANCE
    function void accept(bit valid0, bit [DESC_W-1:0] data0, bit valid1, bit [DESC_W-1:0] data1);
      if (valid0 && valid1) begin
        if (lane1_first) begin
          add_lookup(data1);
          add_lookup(data0);
        end else begin
          add_lookup(data0);
          add_lookup(data1);
        end
        lane1_first = !lane1_first;
      end else if (valid0) begin
        add_lookup(data0);
      end else if (valid1) begin
        add_lookup(data1);
      end
    endfunction

    function void add_lookup(bit [DESC_W-1:0] data);
      bit [HANDLE_W-1:0] handle;
      bit [SET_W-1:0] set;
      bit [BITS-1:0] bits;
      bit [BITS-1:0] result;
      bre_expected_copy entry;
      bit maybe_none;
      bit seen;
      int index;

      handle = data[DESC_W-1 -: HANDLE_W];
      set = data[BITS +: SET_W];
      bits = data[BITS-1:0];
      lookups++;

      for (int g = 0; g < NEIGHBORS; g++) begin
        index = g * SETS + int'(set);
        if (mask_count[index] == 0)
          error($sformatf("bench: lookup %0h on set %0d before the mask of neighbor %0d was written", handle, set, g));
        entry = null;
        maybe_none = 0;
        for (int c = 0; c < mask_count[index]; c++) begin
          result = bits & mask_value[index][c];
          if (result == '0) begin
            maybe_none = 1;
          end else begin
            if (entry == null) begin
              entry = new();
              entry.handle = handle;
              entry.set = set;
              entry.ports = map_ports[g];
              entry.accepted = cycle;
            end
            seen = 0;
            foreach (entry.choices[k])
              if (entry.choices[k] == result)
                seen = 1;
            if (!seen)
              entry.choices.push_back(result);
          end
        end
        if (entry != null) begin
          entry.optional = maybe_none;
          lists[g].due.push_back(entry);
        end
      end
    endfunction

    // COPY CHECK
    function void check_copy(int port, bit [COPY_W-1:0] data);
      int g;
      bit [HANDLE_W-1:0] handle;
      bit [SET_W-1:0] set;
      bit [BITS-1:0] bits;
      int found;
      bit bits_ok;
      bre_expected_copy entry;

      g = int'(data[COPY_W-1:DESC_W]);
      handle = data[DESC_W-1 -: HANDLE_W];
      set = data[BITS +: SET_W];
      bits = data[BITS-1:0];
      copies++;

      if (g >= NEIGHBORS) begin
        error($sformatf("port %0d: copy for neighbor %0d, which does not exist (handle %0h set %0d)", port, g, handle, set));
        return;
      end
      if (last_copy_cycle[g] == cycle)
        error($sformatf("port %0d: second copy for neighbor %0d on one edge (handle %0h)", port, g, handle));
      last_copy_cycle[g] = cycle;

      found = -1;
      for (int i = 0; i < lists[g].due.size(); i++)
        if (lists[g].due[i].handle == handle && lists[g].due[i].set == set) begin
          found = i;
          break;
        end
      if (found < 0) begin
        error($sformatf("port %0d: unexpected copy for neighbor %0d, handle %0h set %0d bits %h (%0d copies due to it)",
                        port, g, handle, set, bits, lists[g].due.size()));
        return;
      end

      // Older copies that may not come are dropped; a due one is an order fault.
      for (int i = found - 1; i >= 0; i--) begin
        if (lists[g].due[i].optional) begin
          lists[g].due.delete(i);
          found--;
        end else begin
          error($sformatf("port %0d: copy for neighbor %0d, handle %0h (accepted cycle %0d) left before handle %0h (accepted cycle %0d)",
                          port, g, handle, lists[g].due[found].accepted, lists[g].due[i].handle, lists[g].due[i].accepted));
        end
      end

      entry = lists[g].due[found];
      lists[g].due.delete(found);
      bits_ok = 0;
      foreach (entry.choices[k])
        if (entry.choices[k] == bits)
          bits_ok = 1;
      if (!bits_ok)
        error($sformatf("port %0d: neighbor %0d handle %0h set %0d: copy bitstring %h, expected %h%s",
                        port, g, handle, set, bits, entry.choices[0], entry.choices.size() > 1 ? " or another mask" : ""));
      if (!entry.ports[port])
        error($sformatf("neighbor %0d handle %0h: copy on port %0d, expected on port set %b", g, handle, port, entry.ports));
    endfunction

    // RESETS
    // rst_n has fallen: what the engine holds may now be lost.
    function void core_reset_begins();
      for (int g = 0; g < NEIGHBORS; g++)
        foreach (lists[g].due[i])
          lists[g].due[i].optional = 1;
    endfunction

    // The core is in reset: it holds nothing and the map is back at its default.
    function void core_reset();
      for (int g = 0; g < NEIGHBORS; g++) begin
        lists[g].due.delete();
        map_ports[g] = PORTS'(1) << default_port(g);
        last_copy_cycle[g] = -1;
      end
      if (command_open && command_map && command_neighbor >= 0)
        map_ports[command_neighbor] |= PORTS'(1) << command_port;
      lane1_first = 0;
    endfunction

    // QUERIES
    function int copies_due();
      int total;
      total = 0;
      for (int g = 0; g < NEIGHBORS; g++)
        foreach (lists[g].due[i])
          if (!lists[g].due[i].optional)
            total++;
      return total;
    endfunction

    function int copies_due_to(int g);
      int total;
      total = 0;
      foreach (lists[g].due[i])
        if (!lists[g].due[i].optional)
          total++;
      return total;
    endfunction

    // End of a run: every copy still due is missing.
    function void check_drained();
      int shown;
      shown = 0;
      for (int g = 0; g < NEIGHBORS; g++) begin
        foreach (lists[g].due[i])
          if (!lists[g].due[i].optional) begin
            error($sformatf("missing copy for neighbor %0d: handle %0h set %0d, accepted cycle %0d",
                            g, lists[g].due[i].handle, lists[g].due[i].set, lists[g].due[i].accepted));
            shown++;
          end
        lists[g].due.delete();
      end
    endfunction

  endclass

endpackage
