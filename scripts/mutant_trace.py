import sys


def read_vcd(path):
    """Values of every signal by its dotted name, one dictionary a clock cycle."""
    names = {}
    scopes = []
    cycles = []
    current = {}
    time = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            names.setdefault(words[3], []).append(".".join(scopes[1:] + [words[4]]))
        elif words[0].startswith("#"):
            if time is not None:
                cycles.append(dict(current))
            time = int(words[0][1:])
        elif words[0][0] in "bB":
            for name in names.get(words[1], []):
                current[name] = words[0][1:]
        elif words[0][0] in "01xz":
            for name in names.get(words[0][1:], []):
                current[name] = words[0][0]
    if time is not None:
        cycles.append(dict(current))

    # The waves hold two points a cycle, with the clock low and then high. The inputs are read
    # from the first and the rest from the second.
    steps = []
    for values in cycles:
        if values.get("in_clk", "0") == "0" or not steps:
            steps.append(values)
        else:
            steps[-1] = {**values, **{k: v for k, v in steps[-1].items() if k.startswith("in_")}}
    return steps


def shown(value):
    if set(value) <= {"0", "1"}:
        return hex(int(value, 2))
    return value


steps = read_vcd(sys.argv[1])
if not steps:
    sys.exit("TRACE no cycles in the waves")
inputs = sorted(k for k in steps[0] if k.startswith("in_") and k not in ("in_clk", "in_rst"))
previous = {}
first = None
for cycle, values in enumerate(steps):
    changed = [f"{name[3:]}={shown(values[name])}" for name in inputs
               if name in values and values[name] != previous.get(name)]
    print(f"TRACE cycle {cycle}: rst={values.get('in_rst', '?')} compared={values.get('compared', '?')} "
          + " ".join(changed))

    # PORTS
    for name in sorted(values):
        if name.startswith("gold_") and "." not in name:
            other = "gate_" + name[len("gold_"):]
            if other in values and values[other] != values[name]:
                print(f"TRACE   port {name[len('gold_'):]} frozen {shown(values[name])} mutant {shown(values[other])}")
                if first is None:
                    first = cycle
    if values.get("read_past_end") == "1":
        print("TRACE   a read past the end of an array or word")

    # REGISTERS HELD EQUAL
    if cycle > 0 and values.get("registers_differ") == "1":
        for name in sorted(values):
            if name.startswith("own."):
                golden = "gold." + name[len("own."):].split("$")[0]
                if golden in values and len(values[golden]) == len(values[name]) and values[golden] != values[name]:
                    print(f"TRACE   register {golden[len('gold.'):]} frozen {shown(values[golden])} "
                          f"mutant {shown(values[name])}")
    previous = values
if first is not None:
    print(f"TRACE first difference at the ports in cycle {first}")
