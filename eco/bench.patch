--- a/model/bre_model.sv
+++ b/model/bre_model.sv
@@ -15,6 +15,8 @@
     bit optional;                  // may never leave
     bit [PORTS-1:0] ports;         // ports it may leave on
     longint accepted;              // acceptance cycle
+    int gate;                      // disable write whose place decides it, or -1
+    bit loose;                     // may be missing for another reason
   endclass
 
   // COPIES STILL DUE TO ONE NEIGHBOR, OLDEST FIRST
@@ -36,6 +38,22 @@
     // Ports that each neighbor may be mapped to
     bit [PORTS-1:0] map_ports [NEIGHBORS];
 
+    // Disable bits, each enabled, disabled or either. While a bit is either,
+    // gate names the write whose place in the acceptance order decides each
+    // lookup, or is -1 when no single place does.
+    bit may_enabled [NEIGHBORS];
+    bit may_disabled [NEIGHBORS];
+    int gate [NEIGHBORS];
+
+    // Gates. A stopping gate gives copies to the lookups ahead of its place
+    // and none behind it, a starting gate the reverse.
+    int gate_count;
+    bit gate_stops [int];
+    longint gate_copied_first [int];
+    longint gate_copied_last [int];
+    longint gate_skipped_first [int];
+    longint gate_skipped_last [int];
+
     // Outstanding command
     bit command_open;
     bit command_map;
@@ -43,6 +61,9 @@
     int command_set;
     bit [BITS-1:0] command_mask;
     int command_port;
+    bit command_disable;
+    bit [N-1:0] command_bits;
+    int command_slice;
 
     // A queue rather than a fixed array: the simulator loses queue pushes in
     // a fixed array of objects whose size is not a power of two.
@@ -53,6 +74,8 @@
     // Counters
     longint lookups;
     longint copies;
+    longint gated_copies;          // lookups that a disable write's place decided
+    longint gated_skips;
 
     function new();
       bre_neighbor_list list;
@@ -61,6 +84,8 @@
       cycle = 0;
       lookups = 0;
       copies = 0;
+      gated_copies = 0;
+      gated_skips = 0;
       for (int i = 0; i < NEIGHBORS * SETS; i++)
         mask_count[i] = 0;
       for (int g = 0; g < NEIGHBORS; g++) begin
@@ -68,8 +93,13 @@
         lists.push_back(list);
         map_ports[g] = PORTS'(1) << default_port(g);
         last_copy_cycle[g] = -1;
+        may_enabled[g] = 1;
+        may_disabled[g] = 0;
+        gate[g] = -1;
       end
+      gate_count = 0;
       command_open = 0;
+      command_disable = 0;
       lane1_first = 0;
     endfunction
 
@@ -151,6 +181,80 @@
       return -1;
     endfunction
 
+    // DISABLE STATE
+    function bit neighbor_enabled(int g);
+      return may_enabled[g] && !may_disabled[g];
+    endfunction
+
+    function bit neighbor_disabled(int g);
+      return may_disabled[g] && !may_enabled[g];
+    endfunction
+
+    function void disable_settle(int g, bit disabled);
+      may_enabled[g] = !disabled;
+      may_disabled[g] = disabled;
+      gate[g] = -1;
+    endfunction
+
+    function int gate_open(bit stops);
+      gate_count++;
+      gate_stops[gate_count] = stops;
+      gate_copied_first[gate_count] = 64'h7FFF_FFFF_FFFF_FFFF;
+      gate_copied_last[gate_count] = -1;
+      gate_skipped_first[gate_count] = 64'h7FFF_FFFF_FFFF_FFFF;
+      gate_skipped_last[gate_count] = -1;
+      return gate_count;
+    endfunction
+
+    // The new value may apply from here on. A bit that was certain gets a
+    // gate, one that was already either gets none.
+    function void disable_pending(int g, bit disabled);
+      if (disabled ? neighbor_disabled(g) : neighbor_enabled(g))
+        return;
+      if (may_enabled[g] != may_disabled[g])
+        gate[g] = gate_open(disabled);
+      else
+        gate[g] = -1;
+      may_enabled[g] = 1;
+      may_disabled[g] = 1;
+    endfunction
+
+    // Lookups of one gate get copies on one side of its place only.
+    function void gate_check(int c, int g);
+      if (gate_stops[c] && gate_copied_last[c] >= gate_skipped_first[c])
+        error($sformatf("neighbor %0d: the lookup accepted at cycle %0d got a copy, the one accepted at cycle %0d none, while the disable bit was set",
+                        g, gate_copied_last[c], gate_skipped_first[c]));
+      if (!gate_stops[c] && gate_skipped_last[c] >= gate_copied_first[c])
+        error($sformatf("neighbor %0d: the lookup accepted at cycle %0d got no copy, the one accepted at cycle %0d one, while the disable bit was cleared",
+                        g, gate_skipped_last[c], gate_copied_first[c]));
+    endfunction
+
+    function void gate_copied(bre_expected_copy entry, int g);
+      int c;
+      c = entry.gate;
+      if (c < 0)
+        return;
+      gated_copies++;
+      if (entry.accepted < gate_copied_first[c])
+        gate_copied_first[c] = entry.accepted;
+      if (entry.accepted > gate_copied_last[c])
+        gate_copied_last[c] = entry.accepted;
+      gate_check(c, g);
+    endfunction
+
+    function void gate_skipped(bre_expected_copy entry, int g);
+      int c;
+      c = entry.gate;
+      if (c < 0 || entry.loose)
+        return;
+      gated_skips++;
+      if (entry.accepted < gate_skipped_first[c])
+        gate_skipped_first[c] = entry.accepted;
+      if (entry.accepted > gate_skipped_last[c])
+        gate_skipped_last[c] = entry.accepted;
+      gate_check(c, g);
+    endfunction
+
     // COMMANDS
     // Called just before the CMD write: from then on a lookup may see the new value.
     function void command_issue(bit map, int slice, int target, int set, bit [BITS-1:0] mask, int port);
@@ -160,6 +264,12 @@
       command_set = set;
       command_mask = mask;
       command_port = port;
+      command_disable = !map && target == 7;
+      command_bits = mask[N-1:0];
+      command_slice = slice;
+      if (command_disable)
+        for (int n = 0; n < N; n++)
+          disable_pending(slice * N + n, command_bits[n]);
       if (command_neighbor < 0)
         return;
       if (map)
@@ -181,6 +291,12 @@
       int g;
       g = command_neighbor;
       command_open = 0;
+      // A core reset clears the bits, so a disable write that it overlapped
+      // leaves each bit clear or at the new value.
+      if (command_disable)
+        for (int n = 0; n < N; n++)
+          if (done && !reset_seen || !command_bits[n])
+            disable_settle(command_slice * N + n, command_bits[n]);
       if (g < 0)
         return;
       if (command_map) begin
@@ -237,6 +353,8 @@
         index = g * SETS + int'(set);
         if (mask_count[index] == 0)
           error($sformatf("bench: lookup %0h on set %0d before the mask of neighbor %0d was written", handle, set, g));
+        if (!may_enabled[g])
+          continue;
         entry = null;
         maybe_none = 0;
         for (int c = 0; c < mask_count[index]; c++) begin
@@ -250,6 +368,7 @@
               entry.set = set;
               entry.ports = map_ports[g];
               entry.accepted = cycle;
+              entry.gate = may_disabled[g] ? gate[g] : -1;
             end
             seen = 0;
             foreach (entry.choices[k])
@@ -260,7 +379,8 @@
           end
         end
         if (entry != null) begin
-          entry.optional = maybe_none;
+          entry.optional = maybe_none || may_disabled[g];
+          entry.loose = maybe_none;
           lists[g].due.push_back(entry);
         end
       end
@@ -305,6 +425,7 @@
       // Older copies that may not come are dropped; a due one is an order fault.
       for (int i = found - 1; i >= 0; i--) begin
         if (lists[g].due[i].optional) begin
+          gate_skipped(lists[g].due[i], g);
           lists[g].due.delete(i);
           found--;
         end else begin
@@ -315,6 +436,7 @@
 
       entry = lists[g].due[found];
       lists[g].due.delete(found);
+      gate_copied(entry, g);
       bits_ok = 0;
       foreach (entry.choices[k])
         if (entry.choices[k] == bits)
@@ -330,8 +452,10 @@
     // rst_n has fallen: what the engine holds may now be lost.
     function void core_reset_begins();
       for (int g = 0; g < NEIGHBORS; g++)
-        foreach (lists[g].due[i])
+        foreach (lists[g].due[i]) begin
           lists[g].due[i].optional = 1;
+          lists[g].due[i].loose = 1;
+        end
     endfunction
 
     // The core is in reset: it holds nothing and the map is back at its default.
@@ -340,9 +464,14 @@
         lists[g].due.delete();
         map_ports[g] = PORTS'(1) << default_port(g);
         last_copy_cycle[g] = -1;
+        disable_settle(g, 0);
       end
       if (command_open && command_map && command_neighbor >= 0)
         map_ports[command_neighbor] |= PORTS'(1) << command_port;
+      if (command_open && command_disable)
+        for (int n = 0; n < N; n++)
+          if (command_bits[n])
+            disable_pending(command_slice * N + n, 1);
       lane1_first = 0;
     endfunction
 
@@ -372,7 +501,9 @@
       shown = 0;
       for (int g = 0; g < NEIGHBORS; g++) begin
         foreach (lists[g].due[i])
-          if (!lists[g].due[i].optional) begin
+          if (lists[g].due[i].optional) begin
+            gate_skipped(lists[g].due[i], g);
+          end else begin
             error($sformatf("missing copy for neighbor %0d: handle %0h set %0d, accepted cycle %0d",
                             g, lists[g].due[i].handle, lists[g].due[i].set, lists[g].due[i].accepted));
             shown++;
--- a/tb/bre_tb.sv
+++ b/tb/bre_tb.sv
@@ -836,6 +836,8 @@
   bit [1:0] answer_held;           // DONE and DROPPED as they must stay
   bit answer_held_known;
   int apb_waits_allowed;           // wait states the next access may take
+  bit [N-1:0] soft_bits [SLICES];  // disable bits as software wrote them
+  localparam int RATE_PATTERNS = 7; // disable patterns in a run of test disable_patterns, unless +patterns= says
 
   function automatic bit [31:0] cmd_word(bit map, int slice, int target, int set, int port);
     return (32'(map) << 24) | (32'(port & 3) << 16) | (32'(target & 7) << 12) | (32'(slice & 3) << 8) | 32'(set & 127);
@@ -1981,7 +1983,9 @@
       ports_ready(100);
 
       // MASK WRITES TO RESERVED TARGETS
-      for (int target = N; target < 8; target++)
+      // TARGET 7 of a mask write carries the disable bits, so the reserved
+      // mask targets end at 6.
+      for (int target = N; target < 7; target++)
         for (int s = 0; s < SLICES; s++)
           foreach (sets[k])
             command(0, s, target, sets[k], '1, 0, ANSWER_DONE);
@@ -2631,6 +2635,841 @@
       default_map();
     endtask
 
+    // DISABLE WRITES
+    // MASK0 bits N-1:0 carry the slice's disable bits. The rest of the mask
+    // words and SET are ignored, so they get random values and a set in use,
+    // which would show a stray RAM write.
+    function automatic bit [BITS-1:0] disable_words(bit [N-1:0] bits);
+      bit [BITS-1:0] words;
+      for (int k = 0; k < BITS / 32; k++)
+        words[32*k +: 32] = mask_shadow_known && chance(60) ? mask_shadow[k] : random32();
+      words[N-1:0] = bits;
+      return words;
+    endfunction
+
+    task automatic disable_start(int slice, bit [N-1:0] bits);
+      command_start(0, slice, 7, pick_set(2), disable_words(bits), 0);
+      soft_bits[slice] = bits;
+    endtask
+
+    task automatic write_disable(int slice, bit [N-1:0] bits, longint bound = -1);
+      int answer;
+      longint start;
+      disable_start(slice, bits);
+      start = cycle;
+      command_finish(ANSWER_DONE, 5000, answer, bound < 0 ? -1 : start + bound,
+                     $sformatf("disable write %b to slice %0d", bits, slice));
+    endtask
+
+    task automatic set_disabled(int g, bit disabled, longint bound = -1);
+      bit [N-1:0] bits;
+      bits = soft_bits[g / N];
+      bits[g % N] = disabled;
+      write_disable(g / N, bits, bound);
+    endtask
+
+    task automatic enable_all();
+      for (int s = 0; s < SLICES; s++)
+        if (soft_bits[s] != '0)
+          write_disable(s, '0);
+    endtask
+
+    // The CMD write alone, for an access right after a reset. The mask words
+    // must already hold the bits.
+    task automatic disable_write_now(int slice, int set);
+      bit [BITS-1:0] words;
+      for (int k = 0; k < BITS / 32; k++)
+        words[32*k +: 32] = mask_shadow[k];
+      model.command_issue(0, slice, 7, set, words, 0);
+      cmd_outstanding = 1;
+      cmd_reset_seen = 0;
+      apb_write(ADDR_CMD, cmd_word(0, slice, 7, set, 0), 0);
+      cmd_shadow = cmd_word(0, slice, 7, set, 0);
+      soft_bits[slice] = words[N-1:0];
+    endtask
+
+    // True when every port keeps an enabled neighbor with the given bits of slice s
+    function automatic bit ports_served(int s, bit [N-1:0] bits);
+      bit [PORTS-1:0] served;
+      served = '0;
+      for (int g = 0; g < NEIGHBORS; g++)
+        if (g / N == s ? !bits[g % N] : !soft_bits[g / N][g % N])
+          served[model.map_port(g)] = 1;
+      return served == '1;
+    endfunction
+
+    function automatic bit [NEIGHBORS-1:0] disabled_neighbors();
+      bit [NEIGHBORS-1:0] value;
+      for (int g = 0; g < NEIGHBORS; g++)
+        value[g] = soft_bits[g / N][g % N];
+      return value;
+    endfunction
+
+    // Copies that each port takes in 1000 cycles of KIND_ALL traffic, against
+    // its share of a copy a cycle. The traffic takes the target sets in turn,
+    // 250 cycles each. The disabled neighbors must take none.
+    task automatic port_rates(string name, bit [NEIGHBORS-1:0] target_sets [$], real share [PORTS]);
+      longint copies_before [NEIGHBORS];
+      longint on_port [PORTS];
+      longint start;
+      longint count;
+      int p;
+      real expected;
+      string taken;
+      bit [NEIGHBORS-1:0] off;
+
+      off = disabled_neighbors();
+      expected = 0.0;
+      for (int p = 0; p < PORTS; p++)
+        expected += share[p];
+
+      // 200 cycles to fill the engine, then the window
+      for (int c = 0; c < 1200; c++) begin
+        if (c == 200) begin
+          start = copy_count;
+          for (int g = 0; g < NEIGHBORS; g++)
+            copies_before[g] = copies_to[g];
+        end
+        traffic(KIND_ALL, target_sets[c / 250 % target_sets.size()]);
+        wait_cycles(1);
+      end
+      count = copy_count - start;
+
+      note($sformatf("rate %s: %s, expected %0.2f", name, rate_text(count, 1000), expected));
+      if (real'(count) < 0.98 * expected * 1000.0)
+        fail($sformatf("rate %s: %s, below the expected %0.2f a cycle", name, rate_text(count, 1000), expected));
+
+      for (int p = 0; p < PORTS; p++)
+        on_port[p] = 0;
+      for (int g = 0; g < NEIGHBORS; g++) begin
+        p = model.map_port(g);
+        on_port[p] += copies_to[g] - copies_before[g];
+        if (off[g] && copies_to[g] != copies_before[g])
+          fail($sformatf("%s: disabled neighbor %0d took %0d copies", name, g, copies_to[g] - copies_before[g]));
+      end
+      taken = "";
+      for (int p = 0; p < PORTS; p++) begin
+        taken = {taken, $sformatf(" %0d", on_port[p])};
+        if (real'(on_port[p]) < 0.98 * 1000.0 * share[p])
+          fail($sformatf("%s: port %0d took %0d copies in 1000 cycles, expected %0.2f a cycle", name, p, on_port[p], share[p]));
+      end
+      note($sformatf("%s: copies by port%s", name, taken));
+      drain(4000);
+    endtask
+
+    // Copy rate with the current bits when every lookup hits every neighbor.
+    // Each enabled neighbor is then offered the same rate. The port with the
+    // most enabled neighbors shares one copy a cycle among them and the slice
+    // with the most shares two, so the rate is the lower of the two shares,
+    // and a port with fewer enabled neighbors idles part of the time.
+    task automatic disabled_rate(string name);
+      int on_port [PORTS];
+      int in_slice [SLICES];
+      real each;
+      real share [PORTS];
+      bit [NEIGHBORS-1:0] target_sets [$];
+      bit [NEIGHBORS-1:0] off;
+
+      off = disabled_neighbors();
+      for (int p = 0; p < PORTS; p++)
+        on_port[p] = 0;
+      for (int s = 0; s < SLICES; s++)
+        in_slice[s] = 0;
+      for (int g = 0; g < NEIGHBORS; g++)
+        if (!off[g]) begin
+          on_port[model.map_port(g)]++;
+          in_slice[g / N]++;
+        end
+
+      each = 1.0;
+      for (int p = 0; p < PORTS; p++)
+        if (on_port[p] > 0 && 1.0 / real'(on_port[p]) < each)
+          each = 1.0 / real'(on_port[p]);
+      for (int s = 0; s < SLICES; s++)
+        if (in_slice[s] > 0 && 2.0 / real'(in_slice[s]) < each)
+          each = 2.0 / real'(in_slice[s]);
+      for (int p = 0; p < PORTS; p++)
+        share[p] = each * real'(on_port[p]);
+
+      target_sets = '{all_neighbors()};
+      port_rates(name, target_sets, share);
+    endtask
+
+    // Every target set hits, on every port, as many enabled neighbors as the
+    // port with the fewest has, taking the others in turn, and hits the
+    // disabled neighbors too. Each lookup then brings every port the same
+    // number of copies, so every port is offered one copy a cycle. With one
+    // neighbor disabled on the default map, the three left on its port are
+    // offered a third of a copy a cycle each and the twelve others a quarter
+    // over the window.
+    //
+    // Each set is held for 250 cycles. After a change of the hit neighbors,
+    // more ports pick one slice than its two return lanes take, and a port
+    // refused at its slice idles for that cycle with copies pending. A set
+    // drawn at random each cycle lost up to 2.5% of the copies that way, and
+    // held sets lose under 0.5%.
+    task automatic loaded_ports_rate(string name);
+      int enabled [PORTS][$];
+      int fewest;
+      int most;
+      real share [PORTS];
+      bit [NEIGHBORS-1:0] targets;
+      bit [NEIGHBORS-1:0] target_sets [$];
+      bit [NEIGHBORS-1:0] off;
+
+      off = disabled_neighbors();
+      for (int g = 0; g < NEIGHBORS; g++)
+        if (!off[g])
+          enabled[model.map_port(g)].push_back(g);
+      fewest = NEIGHBORS;
+      most = 0;
+      for (int p = 0; p < PORTS; p++) begin
+        if (enabled[p].size() < fewest)
+          fewest = enabled[p].size();
+        if (enabled[p].size() > most)
+          most = enabled[p].size();
+      end
+      if (fewest == 0) begin
+        fail($sformatf("%s: a port has no enabled neighbor, so the ports cannot all be loaded", name));
+        return;
+      end
+
+      for (int r = 0; r < most; r++) begin
+        targets = off;
+        for (int p = 0; p < PORTS; p++)
+          for (int k = 0; k < fewest; k++)
+            targets |= neighbor_bit(enabled[p][(r + k) % enabled[p].size()]);
+        target_sets.push_back(targets);
+      end
+      for (int p = 0; p < PORTS; p++)
+        share[p] = 1.0;
+      port_rates(name, target_sets, share);
+    endtask
+
+    // TEST: DISABLE
+    task automatic test_disable();
+      int sets [$];
+      int pair [$];
+      int g;
+      int h;
+      int s;
+      int p;
+      int q;
+      int n;
+      int answer;
+      int reads;
+      longint count;
+      longint start;
+      longint copies_start;
+      bit [N-1:0] bits;
+      bit busy;
+      bit done;
+      bit dropped;
+
+      sets = '{50, 51, 114, 115};
+      use_sets(sets);
+      write_chunk_masks(sets);
+      ports_ready(100);
+      lanes_gap(0);
+
+      // RATES WITH DISABLED NEIGHBORS
+      g = range(0, NEIGHBORS - 1);
+      set_disabled(g, 1);
+
+      // No register shows the bits. MASK0 to MASK7 and CMD read back as written.
+      for (int w = 0; w < BITS / 32; w++)
+        apb_expect(ADDR_MASK0 + 12'(4 * w), mask_shadow[w]);
+      apb_expect(ADDR_CMD, cmd_shadow & CMD_FIELDS);
+      apb_expect(ADDR_CONFIG, CONFIG_VALUE);
+      disabled_rate($sformatf("copies with neighbor %0d disabled", g));
+      loaded_ports_rate($sformatf("copies with neighbor %0d disabled, every port loaded", g));
+      few_percent = 25;
+      traffic(KIND_FEW, all_neighbors());
+      measure_lookups(200, 1000, count);
+      check_rate($sformatf("lookups with neighbor %0d disabled", g), count, 1000, 2.0);
+      drain(3000);
+      enable_all();
+
+      s = range(0, SLICES - 1);
+      write_disable(s, '1);
+      disabled_rate($sformatf("copies with slice %0d disabled", s));
+      enable_all();
+
+      // Half of the neighbors, each port keeping some
+      for (s = 0; s < SLICES; s++) begin
+        bits = '0;
+        for (int n = 0; n < N; n++)
+          bits[n] = (s * N + n) / PORTS % 2 == 0;
+        write_disable(s, bits);
+      end
+      disabled_rate("copies with half of the neighbors disabled");
+      enable_all();
+
+      // DISABLE AND ENABLE AGAIN AT FULL LOAD
+      traffic(KIND_ALL, all_neighbors());
+      wait_cycles(200);
+      start = cycle;
+      copies_start = copy_count;
+      for (int k = 0; k < 16; k++) begin
+        s = range(0, SLICES - 1);
+        bits = soft_bits[s];
+        n = range(0, N - 1);
+        if (chance(60))
+          bits[n] = !bits[n];
+        else
+          bits = N'(random32());
+        if (!ports_served(s, bits))
+          bits = '0;
+        write_disable(s, bits, answer_bound(NEIGHBORS, PORTS));
+        wait_cycles(range(0, 80));
+      end
+      check_rate("copies while disable writes come and go", copy_count - copies_start, int'(cycle - start), 4.0);
+      enable_all();
+      wait_cycles(100);
+      drain(4000);
+
+      // WRITES MEETING LOOKUPS OF THE SAME NEIGHBOR
+      // Both lanes offer lookups of g every cycle, so the write's place falls
+      // between lookups of g, on one edge or the next.
+      pair = '{sets[0], sets[1]};
+      use_sets(pair);
+      for (int k = 0; k < 12; k++) begin
+        g = range(0, NEIGHBORS - 1);
+        h = (g + N + 1) % NEIGHBORS;
+        traffic(KIND_ALL, neighbor_bit(g) | neighbor_bit(h));
+        wait_cycles(range(20, 60));
+        for (int r = 0; r < 6; r++) begin
+          set_disabled(g, r % 2 == 0);
+          wait_cycles(range(0, 25));
+        end
+        if (soft_bits[g / N] != '0)
+          enable_all();
+        wait_cycles(40);
+        drain(3000);
+      end
+      use_sets(sets);
+
+      // WRITE WHILE THE NEIGHBOR'S PORT STALLS
+      // Copies already queued for g wait at the stalled port. The write must
+      // still be answered, and the queued copies must leave once the port is
+      // ready. In odd rounds a map write moves g while its copies wait. The map
+      // write must wait for them, so they still leave on the old port.
+      for (int k = 0; k < 4; k++) begin
+        g = range(0, NEIGHBORS - 1);
+        p = model.map_port(g);
+        h = (g + 1) % NEIGHBORS;
+        q = model.map_port(h);
+        port_ready[p] = 0;
+        for (int r = 0; r < 3; r++)
+          lane_queue[r % 2].push_back(descriptor(sets[r % 2], hit_bits(sets[r % 2], neighbor_bit(g), 2)));
+        wait_cycles(40);
+        disable_start(g / N, soft_bits[g / N] | N'(1 << (g % N)));
+        reads = 0;
+        do begin
+          read_status(busy, done, dropped);
+          reads++;
+        end while (busy && reads < 40);
+        if (busy) begin
+          fail($sformatf("disable write to neighbor %0d still BUSY after %0d STATUS reads while port %0d stalls", g, reads, p));
+          ports_ready(100);
+          command_finish(ANSWER_DONE, 5000, answer);
+        end else begin
+          command_finish(ANSWER_DONE, 1, answer);
+        end
+        note($sformatf("disable write to neighbor %0d with port %0d stalled: answered after %0d STATUS reads", g, p, reads));
+
+        for (int r = 0; r < 4; r++)
+          lane_queue[r % 2].push_back(descriptor(sets[r % 2], hit_bits(sets[r % 2], neighbor_bit(g) | neighbor_bit(h), 2)));
+        wait_cycles(60);
+        if (model.copies_due_to(g) != 3)
+          fail($sformatf("neighbor %0d: %0d copies due while port %0d stalls, expected 3", g, model.copies_due_to(g), p));
+        if (model.copies_due_to(h) != 0)
+          fail($sformatf("neighbor %0d on ready port %0d: %0d copies still due", h, q, model.copies_due_to(h)));
+        if (!s_copy_valid[p])
+          fail($sformatf("port %0d stalled with copies of disabled neighbor %0d queued, but copy%0d_valid is low", p, g, p));
+
+        if (k % 2 == 1) begin
+          command_start(1, g / N, g % N, 0, '0, q);
+          wait_cycles(60);
+          expect_status(1, 0, 0, "map write of a disabled neighbor with copies held at its port");
+          port_ready[p] = 100;
+          command_finish(ANSWER_DONE, 5000, answer);
+        end else begin
+          port_ready[p] = 100;
+        end
+        drain(2000);
+
+        // Enabled again, g gets copies on its current port.
+        set_disabled(g, 0);
+        traffic(KIND_ALL, neighbor_bit(g) | neighbor_bit(h));
+        wait_cycles(100);
+        drain(2000);
+        write_map(g, g % PORTS);
+      end
+
+      // WRITE WITH THE PORT STALLED AND THE ENGINE BACKED UP
+      g = range(0, NEIGHBORS - 1);
+      p = model.map_port(g);
+      traffic(KIND_ALL, all_neighbors());
+      wait_cycles(50);
+      port_ready[p] = 0;
+      wait_cycles(200);
+      disable_start(g / N, soft_bits[g / N] | N'(1 << (g % N)));
+      wait_cycles(100);
+      read_status(busy, done, dropped);
+      note($sformatf("disable write to neighbor %0d behind a backed-up engine with port %0d stalled: %s",
+                     g, p, string'(busy ? "BUSY" : "answered")));
+
+      // While it is BUSY, no other command or mask word is taken.
+      if (busy) begin
+        apb_write(ADDR_CMD, cmd_word(1, g / N, g % N, 0, (p + 1) % PORTS), 1);
+        apb_write(ADDR_CMD, cmd_word(0, g / N, 7, 0, 0), 1);
+        apb_write(ADDR_MASK0, ~mask_shadow[0], 1);
+        apb_expect(ADDR_MASK0, mask_shadow[0]);
+        apb_expect(ADDR_CMD, cmd_shadow & CMD_FIELDS);
+      end
+      port_ready[p] = 100;
+      command_finish(ANSWER_DONE, 5000, answer);
+      wait_cycles(100);
+      drain(4000);
+      enable_all();
+
+      // MAP WRITES WHILE A NEIGHBOR IS DISABLED
+      for (int k = 0; k < 3; k++) begin
+        g = range(0, NEIGHBORS - 1);
+        h = (g + 2) % NEIGHBORS;
+        p = model.map_port(g);
+        q = (p + 1 + range(0, PORTS - 2)) % PORTS;
+        ports_ready(100);
+        traffic(KIND_ALL, all_neighbors());
+        wait_cycles(50);
+        set_disabled(g, 1);
+        write_map(g, q);
+        write_map(h, p);
+        wait_cycles(100);
+        set_disabled(g, 0);
+        wait_cycles(100);
+        set_disabled(g, 1);
+        write_map(g, p);
+        wait_cycles(50);
+        set_disabled(g, 0);
+        wait_cycles(50);
+        drain(4000);
+        default_map();
+      end
+
+      // RESERVED TARGETS WITH BITS SET
+      // Mask writes to targets N to 6 with every mask bit set, then with MASK0
+      // clear, must change no disable bit and no mask.
+      for (s = 0; s < SLICES; s++)
+        write_disable(s, N'(random32()));
+      for (int pass = 0; pass < 2; pass++) begin
+        for (int target = N; target < 7; target++)
+          for (s = 0; s < SLICES; s++)
+            command(0, s, target, sets[range(0, 3)], pass == 0 ? '1 : ~BITS'(32'hFFFF_FFFF), 0, ANSWER_DONE);
+        traffic(KIND_ALL, all_neighbors());
+        wait_cycles(150);
+        drain(3000);
+      end
+
+      // A map write with TARGET 7 stays reserved.
+      for (s = 0; s < SLICES; s++)
+        command(1, s, 7, 0, '0, range(0, PORTS - 1), ANSWER_DONE);
+      traffic(KIND_ALL, all_neighbors());
+      wait_cycles(150);
+      drain(3000);
+      enable_all();
+      traffic(KIND_ALL, all_neighbors());
+      wait_cycles(100);
+      drain(3000);
+    endtask
+
+    // TEST: DISABLE BITS AND RESETS
+    task automatic test_disable_reset();
+      int sets [$];
+      int s;
+      int t;
+      int g;
+      int answer;
+      longint pairs;
+      longint copies_before [NEIGHBORS];
+      bit [NEIGHBORS-1:0] off;
+      bit [N-1:0] bits;
+      bit [BITS-1:0] words;
+      bit [31:0] value;
+
+      sets = '{56, 57, 120, 121};
+      use_sets(sets);
+      write_chunk_masks(sets);
+      ports_ready(100);
+      lanes_gap(0);
+
+      // CORE RESET WITH BITS SET, IN TRAFFIC
+      // The lanes stay valid through the reset, so lookups are accepted in the
+      // first cycle after it and must reach every neighbor.
+      for (int k = 0; k < 4; k++) begin
+        s = range(0, SLICES - 1);
+        write_disable(s, N'(random32()) | N'(1));
+        write_disable((s + 1 + range(0, SLICES - 2)) % SLICES, N'(random32()));
+        off = disabled_neighbors();
+        ports_ready(k % 2 == 1 ? 80 : 100);
+        traffic(KIND_ALL, all_neighbors());
+        wait_cycles(range(30, 150));
+        pairs = first_cycle_pairs;
+        if (k % 2 == 0) begin
+          core_reset_pulse(0.1 + 0.2 * real'(k), period_ns * real'(range(3, 12)));
+        end else begin
+          fork
+            core_reset_pulse(0.7, 300.0);
+            begin
+              wait_cycles(60);
+              apb_expect(ADDR_MASK0, mask_shadow[0]);
+              apb_expect(ADDR_CONFIG, CONFIG_VALUE);
+              expect_status(0, 1, 0, "during a core reset");
+            end
+          join
+        end
+        for (s = 0; s < SLICES; s++)
+          soft_bits[s] = '0;
+        while (since_release < 1)
+          @(negedge clk);
+        for (g = 0; g < NEIGHBORS; g++)
+          copies_before[g] = copies_to[g];
+        wait_cycles(120);
+        if (first_cycle_pairs == pairs)
+          fail("core reset with disable bits set: no lookup pair accepted in the first cycle after it");
+        for (g = 0; g < NEIGHBORS; g++)
+          if (off[g] && copies_to[g] == copies_before[g])
+            fail($sformatf("neighbor %0d, disabled before the core reset, took no copy in 120 cycles after it", g));
+        ports_ready(100);
+        drain(4000);
+      end
+
+      // DISABLE WRITE AS THE CORE LEAVES RESET
+      // The CMD write is set up at the first pclk edge after the core's
+      // reset ends, so the command reaches the core in its first cycles.
+      s = range(0, SLICES - 1);
+      bits = N'(random32()) | N'(2);
+      write_mask_words(disable_words(bits));
+      traffic(KIND_ALL, all_neighbors());
+      wait_cycles(50);
+      core_reset_pulse(0.45, 25.0);
+      while (since_release < 1)
+        @(negedge clk);
+      disable_write_now(s, sets[1]);
+      cmd_reset_seen = 0;
+      expect_status(1, 0, 0, "first read after a disable write as the core leaves reset");
+      command_finish(ANSWER_DONE, 5000, answer);
+      wait_cycles(150);
+      drain(4000);
+      enable_all();
+
+      // DISABLE WRITE HELD AT A CORE RESET
+      // It is answered dropped, and each bit is then clear or at the new value.
+      for (int k = 0; k < 2; k++) begin
+        s = range(0, SLICES - 1);
+        bits = N'(random32()) | N'(1);
+        fill_engine(sets[0], sets[1]);
+        disable_start(s, bits);
+        wait_cycles(60);
+        expect_status(1, 0, 0, "disable write held by stalled ports");
+        core_reset_pulse(k == 0 ? 0.3 : 0.6, k == 0 ? 4.0 : 200.0);
+        ports_ready(100);
+        command_finish(ANSWER_DROPPED, 5000, answer);
+        expect_status(0, 0, 1, "status after a dropped disable write");
+        drain(3000);
+        for (g = 0; g < NEIGHBORS; g++)
+          copies_before[g] = copies_to[g];
+        traffic(KIND_ALL, all_neighbors());
+        wait_cycles(150);
+        drain(3000);
+        for (int n = 0; n < N; n++)
+          if (bits[n])
+            note($sformatf("neighbor %0d after a dropped disable write: %0d copies", s * N + n, copies_to[s * N + n] - copies_before[s * N + n]));
+        write_disable(s, bits);
+        traffic(KIND_ALL, all_neighbors());
+        wait_cycles(100);
+        drain(3000);
+        enable_all();
+      end
+
+      // APB RESET WITH BITS SET, IN TRAFFIC
+      // The bits stay. The first access after the reset is the CMD write of
+      // another slice's bits.
+      for (int k = 0; k < 3; k++) begin
+        s = range(0, SLICES - 1);
+        t = (s + 1 + range(0, SLICES - 2)) % SLICES;
+        write_disable(s, N'(random32()) | N'(4));
+        bits = N'(random32()) | N'(1);
+        write_mask_words(disable_words(bits));
+        off = disabled_neighbors();
+        ports_ready(90);
+        traffic(KIND_ALL, all_neighbors());
+        wait_cycles(range(50, 200));
+        for (g = 0; g < NEIGHBORS; g++)
+          copies_before[g] = copies_to[g];
+        apb_reset_pulse(range(2, 8));
+        disable_write_now(t, sets[k]);
+        expect_status(1, 0, 0, "first read after a disable write that followed an APB reset");
+        command_finish(ANSWER_DONE, 5000, answer);
+        for (g = 0; g < NEIGHBORS; g++)
+          if (off[g] && copies_to[g] != copies_before[g])
+            fail($sformatf("neighbor %0d, disabled before the APB reset, took %0d copies", g, copies_to[g] - copies_before[g]));
+        wait_cycles(150);
+        drain(4000);
+        enable_all();
+      end
+
+      // DISABLE WRITE HELD AT AN APB RESET
+      // The core has taken it, so it is still performed and BUSY stays set
+      // until then.
+      for (int k = 0; k < 2; k++) begin
+        s = range(0, SLICES - 1);
+        bits = N'(random32()) | N'(1);
+        words = disable_words(bits);
+        fill_engine(sets[0], sets[1]);
+        command_start(0, s, 7, sets[2 + k], words, 0);
+        soft_bits[s] = bits;
+        wait_cycles(60);
+        apb_reset_pulse(range(2, 5));
+        expect_status(1, 0, 0, "first access after an APB reset with a disable write in the core");
+        for (int r = 0; r < 3; r++)
+          expect_status(1, 0, 0, "disable write still in the core");
+        apb_read(ADDR_MASK0, 0, value);
+        if (value != words[31:0])
+          fail($sformatf("MASK0 %h after an APB reset, expected %h", value, words[31:0]));
+        ports_ready(100);
+        wait_not_busy(5000);
+        expect_status(0, 0, 0, "after the disable write finished behind an APB reset");
+        model.command_issue(0, s, 7, sets[2 + k], words, 0);
+        model.command_answer(1, 0);
+        drain(3000);
+        traffic(KIND_ALL, all_neighbors());
+        wait_cycles(150);
+        drain(3000);
+        enable_all();
+      end
+    endtask
+
+    // RATE UNDER DISABLE PATTERNS
+    // On every port with an enabled neighbor, as many of its enabled
+    // neighbors as the port with the fewest has, taken in turn and moved on
+    // every cycle. Each lookup brings every loaded port the same number of
+    // copies. The disabled neighbors are hit as well.
+    function automatic bit [NEIGHBORS-1:0] turn_targets(bit [NEIGHBORS-1:0] off, int turn);
+      int on_port [PORTS][$];
+      int fewest;
+      bit [NEIGHBORS-1:0] targets;
+      for (int g = 0; g < NEIGHBORS; g++)
+        if (!off[g])
+          on_port[model.map_port(g)].push_back(g);
+      fewest = NEIGHBORS;
+      for (int p = 0; p < PORTS; p++)
+        if (on_port[p].size() > 0 && on_port[p].size() < fewest)
+          fewest = on_port[p].size();
+      targets = off;
+      for (int p = 0; p < PORTS; p++)
+        for (int k = 0; k < fewest && on_port[p].size() > 0; k++)
+          targets[on_port[p][(turn * fewest + k) % on_port[p].size()]] = 1;
+      return targets;
+    endfunction
+
+    // Copies a cycle that the busiest slice must return when every port with
+    // an enabled neighbor takes a copy a cycle, spread evenly over them
+    function automatic real slice_demand(bit [N-1:0] bits [SLICES]);
+      int on_port [PORTS];
+      real demand [SLICES];
+      real most;
+      for (int p = 0; p < PORTS; p++)
+        on_port[p] = 0;
+      for (int g = 0; g < NEIGHBORS; g++)
+        if (!bits[g / N][g % N])
+          on_port[model.map_port(g)]++;
+      most = 0.0;
+      for (int s = 0; s < SLICES; s++) begin
+        demand[s] = 0.0;
+        for (int n = 0; n < N; n++)
+          if (!bits[s][n])
+            demand[s] += 1.0 / real'(on_port[model.map_port(s * N + n)]);
+        if (demand[s] > most)
+          most = demand[s];
+      end
+      return most;
+    endfunction
+
+    // Most copies that one lookup of the turns asks of one slice. The turns
+    // repeat within 60, since a port has at most five enabled neighbors.
+    function automatic int lookup_slice_most(bit [NEIGHBORS-1:0] off);
+      bit [NEIGHBORS-1:0] targets;
+      int copies [SLICES];
+      int most;
+      most = 0;
+      for (int turn = 0; turn < 60; turn++) begin
+        targets = turn_targets(off, turn) & ~off;
+        for (int s = 0; s < SLICES; s++) begin
+          copies[s] = $countones(targets[s*N +: N]);
+          if (copies[s] > most)
+            most = copies[s];
+        end
+      end
+      return most;
+    endfunction
+
+    // Each pattern is written on an idle engine, then measured under load. A
+    // drawn pattern whose turns ask one slice for more than two copies in a
+    // lookup lies outside the load of the copy rate. It is measured and
+    // reported, but not judged, and it stays out of the run's figures.
+    task automatic pattern_rate(bit [N-1:0] bits [SLICES], bit drawn);
+      string pattern;
+      string name;
+      bit [NEIGHBORS-1:0] off;
+      bit loaded;
+      rate_window_t port_held;
+      rate_window_t engine_held;
+      drain(4000);
+      pattern = "";
+      for (int s = 0; s < SLICES; s++) begin
+        if (soft_bits[s] != bits[s])
+          write_disable(s, bits[s]);
+        pattern = {pattern, s == 0 ? "" : " ", $sformatf("%b", bits[s])};
+      end
+      off = disabled_neighbors();
+      loaded = !drawn || lookup_slice_most(off) <= RETURN_LANES;
+      name = $sformatf("disable bits %s, busiest slice %0.2f a cycle", pattern, slice_demand(bits));
+      if (!loaded) begin
+        name = $sformatf("%s, outside the load (%0d copies of one slice in a lookup), not judged", name,
+                         lookup_slice_most(off));
+        rate_floor_ppm = 0;
+        port_held = run_port_worst;
+        engine_held = run_engine_worst;
+      end
+      traffic(KIND_ALL, turn_targets(off, 0));
+      for (int c = 0; c < 1700; c++) begin
+        if (c == 200)
+          rate_begin();
+        traffic_targets = turn_targets(off, c);
+        wait_cycles(1);
+      end
+      rate_end(name);
+      if (!loaded) begin
+        rate_floor_ppm = RATE_PERCENT * 10000;
+        run_port_worst = port_held;
+        run_engine_worst = engine_held;
+      end
+      drain(4000);
+    endtask
+
+    task automatic rate_setup();
+      int sets [$];
+      sets = '{62, 63};
+      use_sets(sets);
+      write_chunk_masks(sets);
+      default_map();
+      ports_ready(100);
+      lanes_gap(0);
+    endtask
+
+    // TEST: SLICES DISABLED
+    task automatic test_slices_disabled();
+      bit [N-1:0] bits [SLICES];
+      rate_setup();
+      for (int t = 0; t < SLICES; t++) begin
+        for (int s = 0; s < SLICES; s++)
+          bits[s] = s == t ? '1 : '0;
+        pattern_rate(bits, 0);
+      end
+      enable_all();
+    endtask
+
+    // TEST: DISABLE PATTERNS
+    // Each slice's bits are drawn at random before any traffic, so a seed
+    // gives the same patterns on any RTL. A pattern that leaves no neighbor
+    // enabled, or asks a slice for more than its two copies a cycle, cannot
+    // load every port and is drawn again.
+    task automatic test_disable_patterns();
+      bit [N-1:0] bits [$][SLICES];
+      bit [N-1:0] draw [SLICES];
+      bit loadable;
+      int patterns;
+      int redrawn;
+      if (!$value$plusargs("patterns=%d", patterns))
+        patterns = RATE_PATTERNS;
+      redrawn = 0;
+      for (int k = 0; k < patterns; k++) begin
+        do begin
+          loadable = 0;
+          for (int s = 0; s < SLICES; s++) begin
+            draw[s] = N'(random32());
+            if (draw[s] != '1)
+              loadable = 1;
+          end
+          if (loadable && slice_demand(draw) > 2.001)
+            loadable = 0;
+          if (!loadable)
+            redrawn++;
+        end while (!loadable);
+        bits.push_back(draw);
+      end
+      note($sformatf("%0d patterns drawn again", redrawn));
+      rate_setup();
+      for (int k = 0; k < patterns; k++)
+        pattern_rate(bits[k], 1);
+      enable_all();
+    endtask
+
+    // TEST: ROTATION RATE
+    // Disable bits 0x0, 0x5, 0xa and 0x7 on the default map leave ports 0 to
+    // 2 two enabled neighbors each and port 3 three. Every lookup hits one
+    // enabled neighbor on each port, the pattern taken in turn from a fixed
+    // rotation, with both lanes valid and every port ready in every cycle.
+    task automatic test_rotation_rate();
+      bit [N-1:0] bits [SLICES];
+      int rotation [5][PORTS];
+      bit [NEIGHBORS-1:0] targets [5];
+      int cycles;
+      int turn;
+      int set;
+      string pattern;
+
+      if (N != 4) begin
+        fail($sformatf("rotation_rate: the rotation is written for N = 4, not %0d", N));
+        return;
+      end
+      if (!$value$plusargs("cycles=%d", cycles))
+        cycles = 12000;
+      rotation = '{'{8, 1, 10, 7}, '{0, 5, 2, 15}, '{8, 1, 10, 3}, '{0, 5, 2, 7}, '{8, 1, 10, 15}};
+      bits = '{N'(4'h0), N'(4'h5), N'(4'ha), N'(4'h7)};
+
+      rate_setup();
+      pattern = "";
+      for (int s = 0; s < SLICES; s++) begin
+        if (soft_bits[s] != bits[s])
+          write_disable(s, bits[s]);
+        pattern = {pattern, s == 0 ? "" : " ", $sformatf("%b", bits[s])};
+      end
+      for (int k = 0; k < 5; k++) begin
+        targets[k] = '0;
+        for (int p = 0; p < PORTS; p++)
+          targets[k] |= neighbor_bit(rotation[k][p]);
+      end
+
+      traffic_on = 0;
+      turn = 0;
+      rate_begin();
+      for (int c = 0; c < cycles; c++) begin
+        for (int lane = 0; lane < LANES; lane++)
+          while (lane_queue[lane].size() < traffic_depth) begin
+            set = pick_set(lane);
+            lane_queue[lane].push_back(descriptor(set, hit_bits(set, targets[turn % 5], 3)));
+            turn++;
+          end
+        wait_cycles(1);
+      end
+      rate_end($sformatf("rotation of five patterns, disable bits %s, %0d cycles", pattern, cycles));
+      drain(4000);
+      enable_all();
+    endtask
+
   endclass
 
   bre_sequence run;
@@ -2651,6 +3490,8 @@
     cmd_shadow = 0;
     answer_held = 2'b00;
     answer_held_known = 1;
+    for (int s = 0; s < SLICES; s++)
+      soft_bits[s] = '0;
     cmd_outstanding = 0;
     cmd_reset_seen = 0;
     accepted_count = 0;
@@ -2742,6 +3583,11 @@
           "fairness": run.test_fairness();
           "directed": run.test_directed();
           "loaded_rate": run.test_loaded_rate();
+          "disable": run.test_disable();
+          "disable_reset": run.test_disable_reset();
+          "slices_disabled": run.test_slices_disabled();
+          "disable_patterns": run.test_disable_patterns();
+          "rotation_rate": run.test_rotation_rate();
           default: fail($sformatf("unknown test %s", tests[t]));
         endcase
       end
@@ -2764,6 +3610,9 @@
     lanes_gap(0);
     run.drain(10000);
     model.check_drained();
+    if (model.gated_copies + model.gated_skips > 0)
+      note($sformatf("lookups decided by the place of a disable write: %0d with a copy, %0d without",
+                     model.gated_copies, model.gated_skips));
     run.wait_cycles(4);
     for (int i = 0; i < LANES; i++)
       if (!s_desc_ready[i])
