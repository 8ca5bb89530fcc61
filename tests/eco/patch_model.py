"""Functional model of the metal-only netlist patch, before any layout.

  patch_model.py [PATCH]            checks eco/netlist.patch (or PATCH)
  patch_model.py --self-test        the checks must fail on altered patches

Reads the patch's take and join lines, builds its gates from the spare
cells' kinds (the spare group's instance names give them), and checks the
logic that the patch makes against revision 1's RTL behaviour, case by case:

- the splitter's part: the beat count (modulo 810, cleared by a core
  reset), taken_last and framing_error, for every count from 0 to 1023 and
  every value of the beat-used inputs, the reset, taken_last and apr_last;
- the register block's part: STATUS bit 1's flag (set by the error, cleared
  by writing 1 to bit 1 of STATUS, a new error winning, cleared by reset)
  and the read of it on acknowledge_data[1], for every address and every
  value of execute, write, data bit 1, the flag, the error, the reset and
  the base's own next acknowledge bit.

The base signals that the patch joins stand for the functions that the base
netlist gives them (BASE below, read from the 2.1 top's netlist); sign-off's
equivalence and RTL comparison prove the whole on the routed ECO. It also
checks that every taken gate has all its inputs joined, that every new net
has exactly one driver, and that each register lies in the spare flop that
the RTL patch names for it. Exits 1 on the first failing check.
"""
import itertools
import re
import sys

PATCH = "eco/netlist.patch"

# Spare flops that hold revision 1's registers, as eco/rtl.patch names them
COUNT_FLOPS = {
    "g_spare[10].u_group/u_flop_0": 0, "g_spare[10].u_group/u_flop_1": 1,
    "g_spare[11].u_group/u_flop_0": 2, "g_spare[11].u_group/u_flop_1": 3,
    "g_spare[12].u_group/u_flop_0": 4, "g_spare[12].u_group/u_flop_1": 5,
    "g_spare[13].u_group/u_flop_0": 6, "g_spare[13].u_group/u_flop_1": 7,
    "g_spare[14].u_group/u_flop_0": 8, "g_spare[14].u_group/u_flop_1": 9,
}
ERROR_FLOP = "g_spare[15].u_group/u_flop_0"
LAST_FLOP = "g_spare[15].u_group/u_flop_1"
FLAG_FLOP = "g_spare[0].u_group/u_flop_0"
ACK_D = "pin:u_regs/acknowledge_data[1]$_SDFFE_PN0P_/D"

STATUS_ADDRESS = 0x002

# Base signals that the patch joins, as functions of the model's inputs
BASE = {
    "pin:u_apr_splitter/paired$_SDFFE_PN0P_/QN": lambda v: not v["paired"],
    "pin:u_apr_splitter/taken_marked$_SDFF_PN0_/QN": lambda v: not v["taken_marked"],
    "pin:u_apr_splitter/taken$_SDFF_PN0_/QN": lambda v: not v["taken"],
    "pin:place4892/Y": lambda v: v["middle_rst_n"],
    "port:apr_last": lambda v: v["apr_last"],
    "pin:u_control_reset/rst_n_out$_DFF_P_/QN": lambda v: not v["control_rst_n"],
    "pin:u_regs/_441_/Y": lambda v: not (v["addr"] >> 1) & 1,
    "pin:u_regs/_526_/Y": lambda v: bool(v["addr"] & 0b1100000001),
    "pin:u_regs/_457_/Y": lambda v: bool(v["addr"] & 0b0011111000),
    "net:ring_request_addr[2]": lambda v: bool(v["addr"] & 0b100),
    "pin:u_regs/_439_/Y": lambda v: not v["execute"],
    "net:ring_request_write": lambda v: v["write"],
    "net:ring_request_data[1]": lambda v: v["data1"],
    "pin:u_regs/_593_/Y": lambda v: not v["write"],
    ACK_D: lambda v: v["ack_base"],
}

KINDS = {
    "nand2": (("A", "B"), lambda p: not (p["A"] and p["B"])),
    "nor2": (("A", "B"), lambda p: not (p["A"] or p["B"])),
    "and2": (("A", "B"), lambda p: p["A"] and p["B"]),
    "or2": (("A", "B"), lambda p: p["A"] or p["B"]),
    "xor2": (("A", "B"), lambda p: p["A"] != p["B"]),
    "xnor2": (("A", "B"), lambda p: p["A"] == p["B"]),
    "nand3": (("A", "B", "C"), lambda p: not (p["A"] and p["B"] and p["C"])),
    "nor3": (("A", "B", "C"), lambda p: not (p["A"] or p["B"] or p["C"])),
    "aoi21": (("A1", "A2", "B"), lambda p: not ((p["A1"] and p["A2"]) or p["B"])),
    "oai21": (("A1", "A2", "B"), lambda p: not ((p["A1"] or p["A2"]) and p["B"])),
    "aoi22": (("A1", "A2", "B1", "B2"), lambda p: not ((p["A1"] and p["A2"]) or (p["B1"] and p["B2"]))),
    "inv": (("A",), lambda p: not p["A"]),
    "buf": (("A",), lambda p: p["A"]),
}


class PatchError(Exception):
    pass


def kind(instance):
    match = re.search(r"/u_(flop|" + "|".join(KINDS) + r")_\d+$", instance)
    return match.group(1) if match else None


def read(lines):
    """Gates (instance -> {pin: net}) and taken cells of a patch."""
    taken, pins = [], {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "take" and len(words) == 2:
            taken.append(words[1])
        elif words[0] == "join" and len(words) == 3:
            instance, pin = words[1].rsplit("/", 1)
            if not words[1].startswith("g_spare"):
                # a base pin joined to a new net: the new net drives it
                pins.setdefault(("base", words[1]), {})["in"] = words[2]
                continue
            pins.setdefault(instance, {})[pin] = words[2]
        elif (words[0], len(words)) in (("free", 2), ("move", 3)):
            continue
        else:
            raise PatchError(f"line {number}: cannot read '{line.strip()}'")
    return taken, pins


def structure(taken, pins):
    """Every taken gate fully joined, each new net driven once."""
    drivers = {}
    for instance in taken:
        cell = kind(instance)
        if cell is None:
            raise PatchError(f"{instance}: unknown spare kind")
        joined = pins.get(instance, {})
        if cell == "flop":
            if instance in COUNT_FLOPS or instance in (ERROR_FLOP, LAST_FLOP, FLAG_FLOP):
                if "D" not in joined:
                    raise PatchError(f"{instance}: its D is not joined")
            continue
        inputs, _ = KINDS[cell]
        for pin in inputs + ("Y",):
            if pin not in joined:
                raise PatchError(f"{instance}/{pin} is not joined")
        drivers.setdefault(joined["Y"], []).append(instance)
    for instance, joined in pins.items():
        if instance[0] != "base" and instance not in taken and kind(instance) != "flop":
            raise PatchError(f"{instance} is joined but not taken")
    for net, driving in drivers.items():
        if not net.startswith("new:") or len(driving) != 1:
            raise PatchError(f"net {net} is driven by {driving}")
    for flop in list(COUNT_FLOPS) + [ERROR_FLOP, LAST_FLOP, FLAG_FLOP]:
        if flop not in taken:
            raise PatchError(f"{flop}, which the RTL patch names, is not taken")
    return drivers


def order(pins, drivers):
    """The new nets in an order in which each one's inputs come first."""
    known = set(BASE) | {f"pin:{flop}/QN" for flop in list(COUNT_FLOPS) + [ERROR_FLOP, LAST_FLOP, FLAG_FLOP]}
    pending = dict(drivers)
    ordered = []
    while pending:
        progress = False
        for net, (instance,) in list(pending.items()):
            inputs, _ = KINDS[kind(instance)]
            if all(pins[instance][pin] in known for pin in inputs):
                ordered.append((net, instance))
                known.add(net)
                del pending[net]
                progress = True
        if not progress:
            raise PatchError(f"nets without a value (a loop, or an unknown source): {sorted(pending)[:5]}")
    return ordered


def evaluate(pins, ordered, values, state):
    """Every new net's value, from the base signals and the flops' states."""
    nets = {source: bool(function(values)) for source, function in BASE.items()}
    for flop, value in state.items():
        nets[f"pin:{flop}/QN"] = not value
    for net, instance in ordered:
        inputs, function = KINDS[kind(instance)]
        joined = pins[instance]
        nets[net] = bool(function({pin: nets[joined[pin]] for pin in inputs}))
    return nets


def d_of(pins, nets, flop):
    return nets[pins[flop]["D"]]


def check_splitter(pins, ordered):
    for count in range(1024):
        for paired, marked, taken, rst_n, last, apr_last in itertools.product((False, True), repeat=6):
            values = dict(paired=paired, taken_marked=marked, taken=taken, middle_rst_n=rst_n,
                          apr_last=apr_last, control_rst_n=True, addr=0, execute=False, write=False,
                          data1=False, ack_base=False)
            state = {flop: bool((count >> bit) & 1) for flop, bit in COUNT_FLOPS.items()}
            state.update({LAST_FLOP: last, ERROR_FLOP: False, FLAG_FLOP: False})
            nets = evaluate(pins, ordered, values, state)
            use = taken and (paired or marked)
            final = count == 809
            if not rst_n:
                count_next, error_next = 0, False
            else:
                count_next = ((0 if final else count + 1) if use else count) & 1023
                error_next = use and (last != final)
            got = sum(int(d_of(pins, nets, flop)) << bit for flop, bit in COUNT_FLOPS.items())
            if got != count_next or d_of(pins, nets, ERROR_FLOP) != error_next \
                    or d_of(pins, nets, LAST_FLOP) != apr_last:
                raise PatchError(f"splitter: count {count}, use {use}, reset_n {rst_n}, last {last},"
                                 f" apr_last {apr_last}: next count {got} where {count_next} is due,"
                                 f" framing_error {d_of(pins, nets, ERROR_FLOP)} where {error_next}")
    return 1024 * 64


def check_registers(pins, ordered, ack_net):
    cases = 0
    for addr in range(1024):
        for execute, write, data1, flag, error, rst_n, ack_base in itertools.product((False, True), repeat=7):
            values = dict(paired=False, taken_marked=False, taken=False, middle_rst_n=True,
                          apr_last=False, control_rst_n=rst_n, addr=addr, execute=execute, write=write,
                          data1=data1, ack_base=ack_base)
            state = {flop: False for flop in COUNT_FLOPS}
            state.update({LAST_FLOP: False, ERROR_FLOP: error, FLAG_FLOP: flag})
            nets = evaluate(pins, ordered, values, state)
            select = execute and addr == STATUS_ADDRESS
            flag_next = rst_n and (error or (flag and not (select and write and data1)))
            ack_next = ack_base or (select and not write and flag and rst_n)
            if d_of(pins, nets, FLAG_FLOP) != flag_next or nets[ack_net] != ack_next:
                raise PatchError(f"registers: address {addr:#05x}, execute {execute}, write {write},"
                                 f" data[1] {data1}, flag {flag}, error {error}, reset_n {rst_n}:"
                                 f" flag {d_of(pins, nets, FLAG_FLOP)} where {flag_next} is due,"
                                 f" acknowledge_data[1] {nets[ack_net]} where {ack_next}")
            cases += 1
    return cases


def check(lines):
    taken, pins = read(lines)
    drivers = structure(taken, pins)
    ack = pins.get(("base", ACK_D[len("pin:"):]), {}).get("in")
    if ack is None:
        raise PatchError("acknowledge_data[1]'s D is not joined to a new net")
    ordered = order(pins, drivers)
    splitter = check_splitter(pins, ordered)
    registers = check_registers(pins, ordered, ack)
    return len(taken), splitter, registers


def self_test(lines):
    """Each altered patch must fail."""
    def replace(old, new):
        text = "".join(lines)
        if old not in text:
            raise PatchError(f"self-test: '{old}' is not in the patch")
        return text.replace(old, new, 1).splitlines(keepends=True)

    alterations = {
        "a carry term on the wrong count bit": replace(
            "join g_spare[13].u_group/u_nor3_0/C pin:g_spare[13].u_group/u_flop_0/QN",
            "join g_spare[13].u_group/u_nor3_0/C pin:g_spare[13].u_group/u_flop_1/QN"),
        "beat 809 read as 808": replace(
            "join g_spare[11].u_group/u_nor3_0/C pin:g_spare[10].u_group/u_flop_0/QN",
            "join g_spare[11].u_group/u_nor3_0/C pin:g_spare[10].u_group/u_flop_1/QN"),
        "the flag kept by the clear term in place of the flag": replace(
            "join g_spare[0].u_group/u_aoi21_0/A2 new:eco_hold_n",
            "join g_spare[0].u_group/u_aoi21_0/A2 new:eco_clear_bit_n"),
        "a spare taken but its output left open": [
            line for line in lines if "g_spare[12].u_group/u_inv_1/Y" not in line],
    }
    for name, altered in alterations.items():
        try:
            check(altered)
        except PatchError as error:
            print(f"patch model self-test: {name}: fails as it must ({error})")
            continue
        print(f"patch model self-test: {name}: passed, which it must not")
        return 1
    return 0


def main():
    arguments = sys.argv[1:]
    if arguments == ["--self-test"]:
        with open(PATCH) as handle:
            return self_test(handle.readlines())
    path = arguments[0] if arguments else PATCH
    with open(path) as handle:
        lines = handle.readlines()
    try:
        cells, splitter, registers = check(lines)
    except PatchError as error:
        print(f"patch model: FAIL: {error}")
        return 1
    print(f"patch model: PASS: {cells} spare cells; splitter {splitter} cases,"
          f" register block {registers} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
