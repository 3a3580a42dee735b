import gzip
import os
import random
import re
import sys
from collections import defaultdict

# netlist, DEF and scan chains of release 1.2 in; edit list and the changed block's scan chains out
netlist_path, def_path, chains_path, plan_path, chains_out_path = sys.argv[1:6]
library = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
CANDIDATES = 3
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def fail(message):
    sys.exit(f"change1_plan: {message}")


# cell functions from the slow corner's Liberty
functions = {}
for name in os.listdir(library):
    if not re.match(r"asap7sc7p5t_.*_SS_.*\.lib\.gz$", name):
        continue
    cell = pin = None
    with gzip.open(os.path.join(library, name), "rt") as liberty:
        for line in liberty:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
            if match and cell:
                expression = match.group(1).replace("!", " not ").replace("*", " and ").replace("+", " or ")
                functions[(cell, pin)] = compile(expression.replace("^", " != ").strip(), cell, "eval")

# cells and their connections
cells = {}
text = open(netlist_path).read()
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    cells[name.lstrip("\\")] = (master, pins)

driver = {}
loads = defaultdict(list)
for name, (master, pins) in cells.items():
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            driver[net] = (name, pin)
        else:
            loads[net].append((name, pin))


def is_register(master):
    return master.startswith("SDF") or master.startswith("DFF")


def cell(name):
    if name not in cells:
        fail(f"no cell {name}")
    return cells[name]


def pin_net(name, pin):
    master, pins = cell(name)
    if pin not in pins:
        fail(f"{name} ({master}) has no pin {pin}")
    return pins[pin]


def driven_by(net, masters):
    if net not in driver:
        fail(f"net {net} has no driver")
    name, _ = driver[net]
    master = cells[name][0]
    if not any(master.startswith(prefix) for prefix in masters):
        fail(f"net {net} is driven by {name} ({master}), expected {' or '.join(masters)}")
    return name


def register(name):
    master, _ = cell(name)
    if not is_register(master):
        fail(f"{name} is a {master}, not a register")
    return name


# registers that a net depends on through logic
support_memo = {}


def support(net):
    if net in support_memo:
        return support_memo[net]
    support_memo[net] = frozenset()
    if net not in driver:
        result = frozenset([net])
    else:
        name, _ = driver[net]
        master, pins = cells[name]
        if is_register(master):
            result = frozenset([name])
        else:
            result = frozenset()
            for pin, other in pins.items():
                if pin not in OUTPUT_PINS:
                    result |= support(other)
    support_memo[net] = result
    return result


def evaluate(net, state, memo):
    if net in memo:
        return memo[net]
    name, out = driver[net]
    master, pins = cells[name]
    if is_register(master):
        value = state[name]
    else:
        inputs = {pin: evaluate(other, state, memo) for pin, other in pins.items() if pin not in OUTPUT_PINS}
        value = bool(eval(functions[(master, out)], {}, inputs))
    memo[net] = value
    return value


# places, for the choice of scan neighbors
positions = {}
with open(def_path) as layout:
    in_components = False
    for line in layout:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*- (\S+) \S+ .*?(?:PLACED|FIXED) \( (\d+) (\d+) \)", line)
            if match:
                positions[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))


# scan chains, traced from each scan input through buffers to the SI pins
def chain_step(net):
    stack = [net]
    while stack:
        net = stack.pop()
        for name, pin in loads.get(net, []):
            master = cells[name][0]
            if pin == "SI":
                return name
            if master.startswith("BUF") or master.startswith("HB"):
                stack.append(cells[name][1]["Y"])
    return None


chain_rows = [line.split() for line in open(chains_path).read().splitlines()[1:]]
chain_of = {}
next_flop = {}
for row in chain_rows:
    chain = int(row[0])
    flop = chain_step(f"scan_in[{chain}]")
    count = 0
    while flop is not None:
        chain_of[flop] = chain
        count += 1
        following = chain_step(pin_net(flop, "QN"))
        next_flop[flop] = following
        flop = following
    if count != int(row[1]):
        fail(f"chain {chain} traces {count} flops, its report says {row[1]}")
chain_length = {int(row[0]): int(row[1]) for row in chain_rows}
taken = set()


# a new flop joins the chain after the nearest chain flop on its clock net whose next flop, on the same
# clock net, takes its output directly, so that the link needs no hold buffer
def scan_link(flop, clock, near):
    best = None
    for name, pin in loads[clock]:
        following = next_flop.get(name)
        if pin != "CLK" or name in taken or following is None or following in taken:
            continue
        if pin_net(following, "CLK") != clock or pin_net(following, "SI") != pin_net(name, "QN"):
            continue
        x, y = positions[name]
        distance = abs(x - near[0]) + abs(y - near[1])
        if best is None or distance < best[0]:
            best = (distance, name, following)
    if best is None:
        fail(f"no scan neighbor for {flop} on {clock}")
    _, previous, following = best
    taken.update([previous, following])
    chain_length[chain_of[previous]] += 1
    return previous, following


plan = []


def tcl_list(words):
    # braced words keep their backslashes, and the database keeps the brackets of a flat name escaped
    return " ".join("{" + word.replace("[", "\\[").replace("]", "\\]") + "}" for word in words)


def emit(kind, *words):
    plan.append(" ".join([kind] + ["{" + tcl_list(word.split()) + "}" if " " in word else tcl_list([word])
                                  for word in words]))


# map costs: result_unused[k] loads with result_id, from the size code of map k
result_id = register("u_cost.result_id[0]$_DFFE_PP_")
mux = driven_by(pin_net(result_id, "D"), ["OAI21"])
if support(pin_net(mux, "A1")) != {"u_cost.cost_info[0]$_DFFE_PP_"}:
    fail(f"{mux} A1 is not cost_info[0]")
map_disable = pin_net(mux, "A2")
hold = driven_by(pin_net(mux, "B"), ["OR2"])
hold_inputs = [pin_net(hold, pin) for pin in ("A", "B")]
own_output = pin_net(result_id, "QN")
if own_output not in hold_inputs:
    fail(f"{hold} does not take {result_id}'s output")
map_enable = [net for net in hold_inputs if net != own_output][0]
map_clock = pin_net(result_id, "CLK")

for k in range(CANDIDATES):
    codes = [pin_net(register(f"u_cost.cost_info[{14 + 3 * k + bit}]$_DFFE_PP_"), "QN") for bit in range(3)]
    flop = f"u_cost.result_unused[{k}]$_DFFE_PP_"
    emit("net", f"change1_map_used_{k}")
    emit("net", f"change1_map_held_{k}")
    emit("net", f"change1_map_next_{k}")
    emit("net", f"change1_map_unused_n_{k}")
    emit("net", f"change1_map_unused_{k}")
    emit("cell", f"change1_map_decode_{k}", "OR3x1_ASAP7_75t_L",
         f"A {codes[0]} B {codes[1]} C {codes[2]} Y change1_map_used_{k}")
    emit("cell", f"change1_map_hold_{k}", "OR2x2_ASAP7_75t_L",
         f"A change1_map_unused_n_{k} B {map_enable} Y change1_map_held_{k}")
    emit("cell", f"change1_map_mux_{k}", "OAI21x1_ASAP7_75t_L",
         f"A1 change1_map_used_{k} A2 {map_disable} B change1_map_held_{k} Y change1_map_next_{k}")
    previous, following = scan_link(flop, map_clock, positions[result_id])
    emit("cell", flop, "SDFHx1_ASAP7_75t_L", f"CLK {map_clock} D change1_map_next_{k} QN change1_map_unused_n_{k} "
         f"SE {pin_net(previous, 'SE')} SI {pin_net(previous, 'QN')}")
    emit("move", pin_net(previous, "QN"), f"change1_map_unused_n_{k}", f"{following} SI")
    emit("cell", f"change1_map_flag_{k}", "INVx3_ASAP7_75t_L", f"A change1_map_unused_n_{k} Y change1_map_unused_{k}")

# map costs: every sum bit on its way into the four queue entries. Its nets are those in the entries' input
# logic that depend on the accumulator alone and feed a gate that does not; each is the bit or its complement.
# Accumulator carry bits that a net does not read are constant in every reachable state (the netlist's
# synthesis proved so), and are held at 0 in the comparison.
random.seed(1)
sum_nets = 0
for bit in range(24 * CANDIDATES):
    k, position = divmod(bit, 24)
    field = {f"u_cost.acc_{kind}[{24 * k + index}]$_DFFE_PP_" for kind in ("sum", "carry") for index in range(24)}
    frontier = defaultdict(list)
    for entry in range(4):
        stack = [pin_net(register(f"u_cost.queue_cost[{entry}][{bit}]$_DFFE_PP_"), "D")]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net not in driver:
                continue
            seen.add(net)
            name, _ = driver[net]
            master, pins = cells[name]
            if is_register(master) or support(net) <= field:
                continue
            for pin, other in pins.items():
                if pin in OUTPUT_PINS:
                    continue
                if support(other) and support(other) <= field:
                    frontier[other].append((name, pin))
                else:
                    stack.append(other)
    if not frontier:
        fail(f"no sum net found for queue bit {bit}")
    for net, net_loads in sorted(frontier.items()):
        registers = support(net)
        carry_mask = sum(1 << index for index in range(24)
                         if f"u_cost.acc_carry[{24 * k + index}]$_DFFE_PP_" in registers)
        same = inverted = True
        for _ in range(256):
            sum_row = random.getrandbits(24)
            carry_row = random.getrandbits(24) & carry_mask
            state = {}
            for index in range(24):
                state[f"u_cost.acc_sum[{24 * k + index}]$_DFFE_PP_"] = not (sum_row >> index) & 1
                state[f"u_cost.acc_carry[{24 * k + index}]$_DFFE_PP_"] = not (carry_row >> index) & 1
            expected = bool(((sum_row + carry_row) >> position) & 1)
            value = evaluate(net, state, {})
            same &= value == expected
            inverted &= value != expected
        if not same and not inverted:
            fail(f"net {net} of queue bit {bit} is neither the sum bit nor its complement")
        # the gate goes beside the sum's driver and drives the wire to the queue entries in its place, so that
        # the driver's long wire does not slow the gate's input
        forced = f"change1_sum_{bit}_{sum_nets}"
        emit("net", forced)
        if same:
            emit("cell", f"change1_force_{bit}_{sum_nets}", "OR2x4_ASAP7_75t_L", f"A {net} B change1_map_unused_{k} Y {forced}",
                 driver[net][0])
        else:
            emit("cell", f"change1_force_{bit}_{sum_nets}", "AND2x4_ASAP7_75t_L", f"A {net} B change1_map_unused_n_{k} Y {forced}",
                 driver[net][0])
        emit("move", net, forced, " ".join(f"{name} {pin}" for name, pin in net_loads))
        sum_nets += 1

# color cost: the stage registers load under advance, as s4_id does
s4_id = register("u_color.s4_id[0]$_DFFE_PP_")
mux = driven_by(pin_net(s4_id, "D"), ["OAI21"])
if pin_net(mux, "A1") != pin_net(s4_id, "QN"):
    fail(f"{mux} A1 is not {s4_id}'s output")
advance = pin_net(mux, "A2")
hold = driven_by(pin_net(mux, "B"), ["AO21"])
if pin_net(hold, "B") != pin_net(register("u_color.s3_id[0]$_DFFE_PP_"), "QN"):
    fail(f"{hold} B is not s3_id[0]'s output")
stalled = [pin_net(hold, "A1"), pin_net(hold, "A2")]

sizes = [pin_net(register(f"u_color.s2_size[{bit}]$_DFFE_PP_"), "QN") for bit in range(3)]
emit("net", "change1_color_used")
emit("cell", "change1_color_decode", "OR3x1_ASAP7_75t_L", f"A {sizes[0]} B {sizes[1]} C {sizes[2]} Y change1_color_used")
previous = "change1_color_used"
for stage, flop, neighbor in [("s3", "u_color.s3_unused$_DFFE_PP_", "u_color.s3_id[0]$_DFFE_PP_"),
                              ("s4", "u_color.s4_unused$_DFFE_PP_", "u_color.s4_id[0]$_DFFE_PP_"),
                              ("out", "u_color.out_cost[0]$_DFFE_PP_", "u_color.out_cost[4]$_DFFE_PP_")]:
    emit("net", f"change1_color_{stage}_held")
    emit("net", f"change1_color_{stage}_next")
    emit("net", f"change1_color_{stage}_n")
    emit("cell", f"change1_color_{stage}_hold", "AO21x1_ASAP7_75t_L",
         f"A1 {stalled[0]} A2 {stalled[1]} B {previous} Y change1_color_{stage}_held")
    emit("cell", f"change1_color_{stage}_mux", "OAI21x1_ASAP7_75t_L",
         f"A1 change1_color_{stage}_n A2 {advance} B change1_color_{stage}_held Y change1_color_{stage}_next")
    clock = pin_net(register(neighbor), "CLK")
    previous, following = scan_link(flop, clock, positions[neighbor])
    emit("cell", flop, "SDFHx1_ASAP7_75t_L", f"CLK {clock} D change1_color_{stage}_next QN change1_color_{stage}_n "
         f"SE {pin_net(previous, 'SE')} SI {pin_net(previous, 'QN')}")
    emit("move", pin_net(previous, "QN"), f"change1_color_{stage}_n", f"{following} SI")
    previous = f"change1_color_{stage}_n"

# color cost bits 4 to 11 take the flag under advance
emit("net", "change1_color_s4_unused")
emit("net", "change1_color_forced")
emit("cell", "change1_color_s4_flag", "INVx1_ASAP7_75t_L", "A change1_color_s4_n Y change1_color_s4_unused")
emit("cell", "change1_color_force", "AND2x2_ASAP7_75t_L", f"A {advance} B change1_color_s4_unused Y change1_color_forced")
for bit in range(4, 12):
    flop = register(f"u_color.out_cost[{bit}]$_DFFE_PP_")
    net = pin_net(flop, "D")
    emit("net", f"change1_color_cost_{bit}_forced")
    emit("cell", f"change1_color_cost_{bit}", "OR2x2_ASAP7_75t_L", f"A {net} B change1_color_forced Y change1_color_cost_{bit}_forced")
    emit("move", net, f"change1_color_cost_{bit}_forced", f"{flop} D")

# port skid buffer: the 16 cost bits that were constant take the flag where the spare register is empty
spare_empty = None
for bit in list(range(4)) + list(range(12, 24)):
    spare = register(f"port_res_color.spare_data[{bit}]$_DFF_P_")
    net = pin_net(spare, "D")
    gate = driven_by(net, ["NOR2"])
    inputs = [pin_net(gate, "A"), pin_net(gate, "B")]
    if pin_net(spare, "QN") not in inputs:
        fail(f"{gate} does not take {spare}'s output")
    empty = [other for other in inputs if other != pin_net(spare, "QN")][0]
    if support(empty) != {"port_res_color.spare_valid$_SDFF_PP0_"}:
        fail(f"{gate} does not take spare_valid")
    if spare_empty is None:
        spare_empty = empty
        emit("net", "change1_port_unused")
        emit("net", "change1_port_filled")
        emit("cell", "change1_port_flag", "INVx1_ASAP7_75t_L", "A change1_color_out_n Y change1_port_unused")
        emit("cell", "change1_port_fill", "AND2x2_ASAP7_75t_L", f"A {spare_empty} B change1_port_unused Y change1_port_filled")
    emit("net", f"change1_port_cost_{bit}_forced")
    emit("cell", f"change1_port_cost_{bit}", "OR2x2_ASAP7_75t_L", f"A {net} B change1_port_filled Y change1_port_cost_{bit}_forced")
    emit("move", net, f"change1_port_cost_{bit}_forced", " ".join(f"{name} {pin}" for name, pin in loads[net]))

# a net named like a cell stops Yosys from reading the written netlist
cell_names = {line.split()[1].strip("{}") for line in plan if line.startswith("cell ")}
net_names = {line.split()[1].strip("{}") for line in plan if line.startswith("net ")}
if cell_names & net_names:
    fail(f"nets named like cells: {' '.join(sorted(cell_names & net_names))}")

with open(plan_path, "w") as output:
    output.write("# generated by eco/change1_plan.py from the netlist of release 1.2\n")
    output.write("set plan {\n")
    for line in plan:
        output.write(f"  {{{line}}}\n")
    output.write("}\n")
with open(chains_out_path, "w") as output:
    output.write("chain flops first last\n")
    for row in chain_rows:
        output.write(f"{row[0]} {chain_length[int(row[0])]} {row[2]} {row[3]}\n")
print(f"change1_plan: {sum(line.startswith('cell ') for line in plan)} cells, {sum_nets} sum nets forced")
