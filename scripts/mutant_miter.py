import os

from pyosys import libyosys as ys

gold_file = os.environ["MITER_GOLD"]
mutant_file = os.environ["MITER_MUTANT"]
out_file = os.environ["MITER_OUT"]
reset_cycles = int(os.environ["MITER_RESET_CYCLES"])
lemma_file = os.environ.get("MITER_LEMMAS", "")
differ_file = os.environ.get("MITER_DIFFER", "")

design = ys.Design()
ys.run_pass(f"read_rtlil {gold_file}", design)
ys.run_pass(f"read_rtlil {mutant_file}", design)
ys.run_pass("miter -equiv -flatten -make_outputs gold mutant miter", design)
ys.run_pass("hierarchy -top miter", design)
module = design.top_module()

serial = 0


def ident(name):
    return ys.IdString(name)


def fresh(label):
    global serial
    serial += 1
    return ident(f"$mutproof${label}${serial}")


def constant(value, width=1):
    return ys.SigSpec(ys.Const(value, width))


def bit_key(bit):
    if bit.wire is None:
        return ("const", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


def is_undefined(bit):
    return bit.wire is None and str(bit.data).endswith("x")


# ALIASES
alias = {}


def find(key):
    while alias.get(key, key) != key:
        key = alias[key]
    return key


for left, right in module.connections():
    for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
        root_a = find(bit_key(a))
        root_b = find(bit_key(b))
        if root_a != root_b:
            alias[root_a] = root_b


def canonical(signal):
    return find(bit_key(signal.to_sigbit_vector()[0]))


# PORTS
# Only the proof's own property may be an output, so the copies' outputs stay as wires for the
# trace, and scan_en is held low as in functional mode.
for wire in module.wires_.values():
    if wire.port_output:
        wire.port_output = False
scan_en = module.wire(ident("\\in_scan_en"))
scan_en.port_input = False
module.connect(ys.SigSpec(scan_en), constant(0))

# CLOCK GATES AS ENABLES
# An integrated clock gate latches its enable while the clock is low, so a register behind it
# takes a new value at a clock edge exactly when the enables of all gates on its path are high
# in that cycle. Every register is moved to the root clock with that condition as its enable.
gates = {}
for cell in module.cells_.values():
    if cell.type.str().startswith("\\ICG"):
        gates[canonical(cell.getPort(ident("\\GCLK")))] = cell


def root_and_enable(clock):
    gate = gates.get(canonical(clock))
    if gate is None:
        return clock, None
    root, upper = root_and_enable(gate.getPort(ident("\\CLK")))
    enable = module.Or(fresh("gate_enable"), gate.getPort(ident("\\ENA")), gate.getPort(ident("\\SE")))
    if upper is not None:
        enable = module.And(fresh("gate_enable"), upper, enable)
    return root, enable


registers = [cell for cell in module.cells_.values() if cell.is_builtin_ff()]
roots = set()
gated = 0
for cell in registers:
    if cell.type.str() != "$dff":
        raise SystemExit(f"MITER unexpected register cell {cell.type.str()} {cell.name.str()}")
    root, enable = root_and_enable(cell.getPort(ident("\\CLK")))
    roots.add(canonical(root))
    if enable is None:
        continue
    gated += 1
    q = cell.getPort(ident("\\Q"))
    cell.setPort(ident("\\D"), module.Mux(fresh("held"), q, cell.getPort(ident("\\D")), enable))
    cell.setPort(ident("\\CLK"), root)
for gate in list(gates.values()):
    module.remove(gate)
if roots != {canonical(ys.SigSpec(module.wire(ident("\\in_clk"))))}:
    raise SystemExit(f"MITER registers on clocks other than clk: {sorted(roots)}")
print(f"MITER registers {len(registers)}, behind clock gates {gated}, clock gates {len(gates)}")

# SAME POWER-UP STATE
# The mutant's registers read the golden copy's registers in the first cycle, so both copies
# power up in the same arbitrary state.
initial = module.Initstate(fresh("initial"))
later = module.LogicNot(fresh("later"), initial)
gold_bits = {}
for cell in registers:
    q = cell.getPort(ident("\\Q"))
    for index, bit in enumerate(q.to_sigbit_vector()):
        name = bit.wire.name.str()
        if name.startswith("\\gold."):
            gold_bits[(name[len("\\gold."):], bit.offset)] = q.extract(index, 1)

# HELD REGISTERS
# With lemmas, every register bit outside the list of those that may differ is held equal: the
# mutant's logic reads the golden bit, and an assertion checks that the mutant's own register
# takes the same value. Until that assertion first fails both models agree, so it is sound, and
# the logic that both copies then share is merged before the solver sees it.
differing = set()
if lemma_file:
    for line in open(differ_file):
        word = line.strip()
        if word and not word.startswith("#"):
            differing.add(word)
matched = set()
held_gold = ys.SigSpec()
held_mutant = ys.SigSpec()
paired = 0
for cell in registers:
    q = cell.getPort(ident("\\Q"))
    bits = q.to_sigbit_vector()
    if not bits[0].wire.name.str().startswith("\\gate."):
        continue
    # The mutant's own register gets a public name, so that a trace shows it beside the golden one.
    own_name = "\\own." + bits[0].wire.name.str()[len("\\gate."):]
    if bits[0].offset or module.wire(ident(own_name)) is not None:
        own_name += f"${bits[0].offset}"
    stored = ys.SigSpec(module.addWire(ident(own_name), q.size()))
    cell.setPort(ident("\\Q"), stored)
    for position, bit in enumerate(bits):
        name = bit.wire.name.str()
        key = (name[len("\\gate."):], bit.offset)
        if not name.startswith("\\gate.") or key not in gold_bits:
            raise SystemExit(f"MITER register {name} bit {bit.offset} has no golden partner")
        gold_bit = gold_bits.pop(key)
        own = stored.extract(position, 1)
        bit_name = f"{key[0]}[{bit.wire.start_offset + bit.offset}]"
        if lemma_file and key[0] not in differing and bit_name not in differing:
            module.connect(q.extract(position, 1), gold_bit)
            held_gold.append(gold_bit)
            held_mutant.append(own)
        else:
            matched.add(key[0] if key[0] in differing else bit_name)
            module.connect(q.extract(position, 1), module.Mux(fresh("power_up"), own, gold_bit, initial))
    paired += q.size()
# A mutation can leave registers without a reader, which the reading then removes from the
# mutant. Their golden partners power up freely.
if gold_bits:
    print(f"MITER golden register bits without a partner {len(gold_bits)}, such as {sorted(gold_bits)[0][0]}")
if differing - matched:
    raise SystemExit(f"MITER no register for {sorted(differing - matched)}")
print(f"MITER register bits paired {paired}")

# RESET RULE
# The reset is asserted for the first cycles, and every later reset lasts at least as long, as
# the reset synchronizer gives the units when the port keeps to the specification's minimum.
# The rule drives the reset itself, so the proof needs no assumption.
width = max(1, reset_cycles.bit_length())
limit = constant(reset_cycles, width)
zero = constant(0, width)
clock = ys.SigSpec(module.wire(ident("\\in_clk")))


def saturating_count(label, count, clear):
    stored = ys.SigSpec(module.addWire(fresh(label), width))
    value = module.Mux(fresh(label), stored, zero, initial)
    full = module.Eq(fresh(label), value, limit)
    up = module.Mux(fresh(label), module.Add(fresh(label), value, constant(1, width)), value, full)
    following = module.Mux(fresh(label), value, up, count)
    if clear is not None:
        following = module.Mux(fresh(label), following, zero, clear)
    module.addDff(fresh(label), clock, following, stored)
    return value, full


reset = module.wire(ident("\\in_rst"))
reset.port_input = False
request = module.addWire(ident("\\reset_request"), 1)
request.port_input = True
steps, started = saturating_count("steps", constant(1), None)
reset_run, reset_long = saturating_count("reset_run", ys.SigSpec(reset),
                                         module.LogicNot(fresh("reset_low"), ys.SigSpec(reset)))
under_way = module.LogicAnd(fresh("under_way"), module.ReduceBool(fresh("reset_on"), reset_run),
                            module.LogicNot(fresh("reset_short"), reset_long))
forced = module.LogicOr(fresh("forced"), module.LogicNot(fresh("first_reset"), started), under_way)
module.connect(ys.SigSpec(reset), module.Or(fresh("reset"), ys.SigSpec(request), forced))
compared = module.addWire(ident("\\compared"), 1)
module.connect(ys.SigSpec(compared), started)

# UNDEFINED READS
# A read past the end of an array or word is x. Both copies read it as 0, and the proof checks
# that no such read happens after the first reset, so the choice cannot matter.
undefined_read = constant(0)
undefined_sites = 0
for cell in list(module.cells_.values()):
    kind = cell.type.str()
    if kind == "$shiftx":
        amount = cell.getPort(ident("\\B"))
        signed = cell.getParam(ident("\\B_SIGNED")).as_bool()
        room = cell.getPort(ident("\\A")).size() - cell.getPort(ident("\\Y")).size()
        if room < 0:
            raise SystemExit(f"MITER unexpected shift {cell.name.str()} {cell.get_src_attribute()}")
        if signed or (1 << amount.size()) - 1 > room:
            width = amount.size() + 1 if signed else amount.size()
            past = module.Gt(fresh("past_end"), amount, constant(room, width), signed)
            if signed:
                past = module.LogicOr(fresh("past_end"), past,
                                      module.Lt(fresh("before_start"), amount, constant(0, width), True))
            undefined_read = module.LogicOr(fresh("undefined_read"), undefined_read, past)
            undefined_sites += 1
        cell.type = ident("$shift")
    for name, signal in cell.connections().items():
        bits = signal.to_sigbit_vector()
        if not cell.input(name) or not any(is_undefined(bit) for bit in bits):
            continue
        if kind != "$bmux" or name.str() != "\\A":
            raise SystemExit(f"MITER x at {kind} {cell.name.str()} {name.str()} {cell.get_src_attribute()}")
        select = cell.getPort(ident("\\S"))
        slice_width = cell.getPort(ident("\\Y")).size()
        for index in range(len(bits) // slice_width):
            if any(is_undefined(bit) for bit in bits[index * slice_width:(index + 1) * slice_width]):
                hit = module.Eq(fresh("undefined_slice"), select, constant(index, select.size()))
                undefined_read = module.LogicOr(fresh("undefined_read"), undefined_read, hit)
        undefined_sites += 1
read_past_end = module.addWire(ident("\\read_past_end"), 1)
module.connect(ys.SigSpec(read_past_end), undefined_read)
print(f"MITER reads that can give x {undefined_sites}")

# PROPERTY
# One assertion from the first cycle after the first reset on: the ports agree and no read
# gives x. The named wires tell the two apart in a trace.
ports_differ = ys.SigSpec(module.wire(ident("\\trigger")))
failure = module.LogicOr(fresh("failure"), ports_differ, ys.SigSpec(read_past_end))
module.addAssert(fresh("ports_equal"), module.LogicNot(fresh("ports_equal"), failure), started)
module.fixup_ports()

# LEMMAS
# A proof by induction needs more than the ports. The register bits held equal above are checked
# here, and a lemma module states what holds for those that may differ. Its ports name what they
# probe: clk, reset, later (every cycle but the first), compared (from the
# first cycle after the first reset on), or a register of either copy (gold.NAME, mutant.NAME).
if lemma_file:
    registers_differ = module.addWire(ident("\\registers_differ"), 1)
    module.connect(ys.SigSpec(registers_differ), module.Ne(fresh("registers_differ"), held_gold, held_mutant))
    module.addAssert(fresh("same_registers"), module.LogicNot(fresh("same_registers"), ys.SigSpec(registers_differ)),
                     later)
    print(f"MITER register bits held equal {held_gold.size()}, left to the lemmas {paired - held_gold.size()}")

    ys.run_pass(f"read_verilog -formal -sv {lemma_file}", design)
    ys.run_pass("proc lemmas", design)
    ys.run_pass("chformal -lower lemmas", design)
    lemma_module = design.module(ident("\\lemmas"))
    lemma_cell = module.addCell(fresh("lemmas"), ident("\\lemmas"))
    special = {"clk": clock, "reset": ys.SigSpec(reset), "compared": started, "later": later}
    for wire in lemma_module.wires_.values():
        if not wire.port_input:
            continue
        probe = wire.get_string_attribute(ident("\\probe"))
        if probe in special:
            signal = special[probe]
        else:
            target = module.wire(ident("\\" + probe.replace("mutant.", "gate.", 1)))
            if target is None:
                raise SystemExit(f"MITER lemma probe {probe} names nothing")
            signal = ys.SigSpec(target)
        if signal.size() != wire.width:
            raise SystemExit(f"MITER lemma probe {probe} is {signal.size()} bits, its port {wire.width}")
        lemma_cell.setPort(wire.name, signal)
    lemma_count = sum(1 for cell in lemma_module.cells_.values() if cell.type.str() == "$assert")
    print(f"MITER lemmas {lemma_count}")
    ys.run_pass("flatten", design)
    ys.run_pass("hierarchy -top miter", design)

ys.run_pass("setundef -zero", design)
ys.run_pass("opt_clean", design)
ys.run_pass("check -assert", design)
ys.run_pass(f"write_rtlil {out_file}", design)
