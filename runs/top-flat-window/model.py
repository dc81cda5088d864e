import sys, re, itertools
sys.path.insert(0, "checks")
import flat_timing, windows
table = windows.read_table("doc/plan.rst", "Port register window")
W = {role: windows.bounds(table, label) for role, label in flat_timing.WINDOW_ROWS.items()}
def load(d):
    out = {}
    for c in ("slow", "fast"):
        lines = open(f"{d}/func_{c}/ports.txt").read().splitlines()
        mean = float(lines[0].split()[-1])
        rows = {}
        for l in lines[1:]:
            m = flat_timing.PORT_LINE.fullmatch(l)
            rows[(m.group(1), m.group(2), m.group(3))] = [float(v) for v in m.group(6, 7, 8)] + [float(v) for v in m.group(12, 13, 14)]
        out[c] = (mean, rows)
    return out
def evaluate(data):
    misses = 0; worst = 1e9; names = []
    for c, (mean, rows) in data.items():
        for (s, i, d), v in rows.items():
            sp = [x - mean for x in v[:3]]; sl = [x - mean for x in v[3:]]
            launch, capture = (sp, sl) if d == "in" else (sl, sp)
            margins = [launch[0] - W["launch"][0], W["launch"][1] - launch[2],
                       capture[0] - W["capture"][0], W["capture"][1] - capture[2],
                       (capture[0] - launch[2]) - W["skew"][0], W["skew"][1] - (capture[2] - launch[0])]
            m = min(margins); worst = min(worst, m)
            if m < 0: misses += 1; names.append(f"{c[0]}:{s[-1]}{i[:2]}{m:+.1f}")
    return misses, worst, names
base = load(sys.argv[1])
knobs = [(a.split("=")[0], load(a.split("=")[1])) for a in sys.argv[2:]]
def combine(ks):
    out = {}
    for c in ("slow", "fast"):
        mean = base[c][0] + sum(k * (kd[c][0] - base[c][0]) for k, (_, kd) in zip(ks, knobs))
        rows = {}
        for key, v in base[c][1].items():
            rows[key] = [v[j] + sum(k * (kd[c][1][key][j] - v[j]) for k, (_, kd) in zip(ks, knobs)) for j in range(6)]
        out[c] = (mean, rows)
    return out
print("base", evaluate(base)[:2])
for name, kd in knobs:
    print(name, evaluate(kd)[:2], " shifts slow/fast:",
          [f"{s}:{kd['slow'][1][(s,'broadcast','in')][4]-base['slow'][1][(s,'broadcast','in')][4]:+.1f}/{kd['fast'][1][(s,'broadcast','in')][4]-base['fast'][1][(s,'broadcast','in')][4]:+.1f}" for s in ("u_slice0","u_slice1","u_slice2","u_slice3")],
          f"spine {kd['slow'][1][('u_slice0','grant','in')][1]-base['slow'][1][('u_slice0','grant','in')][1]:+.1f}/{kd['fast'][1][('u_slice0','grant','in')][1]-base['fast'][1][('u_slice0','grant','in')][1]:+.1f}",
          f"mean {kd['slow'][0]-base['slow'][0]:+.1f}/{kd['fast'][0]-base['fast'][0]:+.1f}")
steps = [x / 4 for x in range(0, 13)]
best = []
for ks in itertools.product(steps, repeat=len(knobs)):
    m, w, n = evaluate(combine(ks))
    best.append((m, -w, ks, n))
best.sort()
for b in best[:12]:
    print(b[0], f"{-b[1]:+.1f}", b[2], " ".join(b[3]))
