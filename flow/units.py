import re
from collections import Counter

# UNITS
# Legend order. Synthesis keeps the hierarchy only in register and wrapper names, so the other
# cells take their unit from their nets below.
units = [
    ("tap line and time base", "#e6194b", r"u_core\.u_(tap_line|time_base)\."),
    ("channels and T0 capture", "#4363d8", r"u_core\.(channel_gen\[\d+\]|u_t0)\."),
    ("FIFO control and write arbiters", "#3cb44b", r"u_core\.fifo_gen\[\d+\]\."),
    ("merger", "#f58231", r"u_core\.u_merger\."),
    ("output port", "#911eb4", r"u_core\.u_out_port\."),
    ("SPI", "#17becf", r"u_core\.u_spi\."),
    ("memory BIST", "#f032e6", r"u_core\.u_mbist\."),
    ("reset and test control", "#9a6324", r"(u_core\.u_reset\.|scan_out\d+_gate)"),
    ("spare groups", "#000000", r"spare_r\d+_c\d+_"),
    ("clock tree", "#d4a000", r"(clkbuf_|clkload|clock_trunk_|clock_branch_|clock_leaf_|clock_group_)"),
    ("not traced", "#b0b0b0", None),
]
patterns = [(index, re.compile(pattern)) for index, (_, _, pattern) in enumerate(units) if pattern]
untraced = len(units) - 1
fixed_units = {index for index, (name, _, _) in enumerate(units) if name in ("spare groups", "clock tree")}
fanout_limit = 24                      # wider nets (resets, scan enable, test mode) carry no unit


def unit_of(name):
    name = name.replace("\\", "")
    for index, pattern in patterns:
        if pattern.match(name):
            return index
    return None


def label_cells(block):
    """Unit index of every core cell of block, as (cells, labels)."""
    cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
    labels = [unit_of(inst.getName()) for inst in cells]

    net_members = {}
    driven = {}
    for number, inst in enumerate(cells):
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL":
                continue
            net_members.setdefault(net.getName(), []).append(number)
            if iterm.isOutputSignal():
                driven.setdefault(number, []).append(net.getName())
    net_members = {name: members for name, members in net_members.items() if len(members) <= fanout_limit}

    # A cell without a unit in its name takes the unit of the hierarchical net that it drives. The
    # rest take the most common unit of their neighbours, pass by pass, until no cell changes.
    for number, label in enumerate(labels):
        if label is not None:
            continue
        votes = Counter(unit_of(name) for name in driven.get(number, []))
        votes.pop(None, None)
        if votes:
            labels[number] = votes.most_common(1)[0][0]

    neighbours = [[] for _ in cells]
    for members in net_members.values():
        for number in members:
            neighbours[number].extend(other for other in members if other != number)

    for _ in range(100):
        changes = {}
        for number, label in enumerate(labels):
            if label is not None:
                continue
            votes = Counter(labels[other] for other in neighbours[number]
                            if labels[other] is not None and labels[other] not in fixed_units)
            if votes:
                changes[number] = votes.most_common(1)[0][0]
        if not changes:
            break
        for number, label in changes.items():
            labels[number] = label
    return cells, [untraced if label is None else label for label in labels]
