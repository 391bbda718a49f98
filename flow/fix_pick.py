#!/usr/bin/env python3
"""fix_pick.py : the next flavor swaps of the swap stage (flow/fix.sh).

Reads one table a corner from flow/fix_timing.tcl (CORNER=FILE arguments),
the swaps chosen so far and the stage's margins, and writes the swap list
with this pass's moves added. Every move is one flavor step of one cell
(R, L, SL), so that outlines, pins and wires stay as routed:

- a register whose data pins miss setup: the register one flavor faster,
  where its data and output pins keep the hold margin plus the step's cost
  at every corner and mode; otherwise the kit's cells on its worst setup
  path one flavor faster, each where the hold through it keeps the margin
  plus the step at every corner and mode; otherwise the clock buffer that
  drives it one flavor slower, where every register on that buffer has the
  setup slack for it through its outputs;
- a register whose data pins miss setup with none of these left: a buffer
  of its single-load hold chain taken out (--removals-out), the one that
  leaves it the most hold, with chain cells slowed for the hold under the
  margin, in a pass that has no swap to make; the stage then routes
  (fix_route.tcl);
- a register whose data pins miss hold: enough cells of its hold path's
  single-load chain one flavor slower, where its own setup slack covers
  the steps;
- a pin over its slew limit: its driver one flavor faster.

A cell's hold at TT and FF is known from the pass after the one whose SS
table first named it on a path (--cells-out, read by fix_timing.tcl as
FIX_CELLS), so a register whose path cells wait for it gets no clock move
in that pass. With --no-clock (a revision whose clock tree is frozen) no clock buffer
moves. What no move mends is listed. The status file reads met (nothing missed),
moved (swaps were added) or stuck (misses left and no move found).
"""

import argparse
import math
import collections
import os
import sys

FLAVORS = ["R", "L", "SL"]


def flavor(master):
    for name in ("SL", "L", "R"):
        if master.endswith("_ASAP7_75t_" + name):
            return name
    return None


def with_flavor(master, new):
    old = flavor(master)
    return master[: -len(old)] + new


def step(master, direction):
    """The master one flavor faster (+1) or slower (-1), or None."""
    old = flavor(master)
    if old is None:
        return None
    index = FLAVORS.index(old) + direction
    if index < 0 or index >= len(FLAVORS):
        return None
    return with_flavor(master, FLAVORS[index])


def read_table(path):
    regs = collections.defaultdict(dict)
    paths = collections.defaultdict(list)
    cells = {}
    chains = collections.defaultdict(lambda: collections.defaultdict(list))
    setup_chains = collections.defaultdict(lambda: collections.defaultdict(list))
    worst = {}
    slews = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "worst" and len(fields) == 4:
                worst[fields[1]] = (float(fields[2]), float(fields[3]))
            elif kind == "reg" and len(fields) == 10:
                mode, inst, master, leaf, leaf_master = fields[1:6]
                values = [float(value) for value in fields[6:10]]
                regs[mode][inst] = (master, leaf, leaf_master, *values)
            elif kind == "chain" and len(fields) == 8:
                mode, reg, tag, pin_hold, cell, master, delay = fields[1:8]
                if tag not in ("hold", "setup"):
                    sys.exit(f"fix_pick: {path}:{number}: unknown chain tag {tag}")
                entry = (cell, master, None if delay == "-" else float(delay), float(pin_hold))
                (chains if tag == "hold" else setup_chains)[mode][reg].append(entry)
            elif kind == "path" and len(fields) == 7:
                mode, reg, cell, cell_name, master = fields[1:6]
                paths[reg].append((cell, cell_name, master, float(fields[6])))
                cells[cell] = min(cells.get(cell, 1e9), float(fields[6]))
            elif kind == "cell" and len(fields) == 4:
                cells[fields[2]] = min(cells.get(fields[2], 1e9), float(fields[3]))
            elif kind == "slew" and len(fields) == 4:
                slews.append(tuple(fields[1:4]))
            else:
                sys.exit(f"fix_pick: {path}:{number}: unparsed line: {line.rstrip()}")
    if set(worst) != {"func", "shift"} or not regs["func"] or not regs["shift"]:
        sys.exit(f"fix_pick: {path}: a mode's lines are missing")
    return regs, chains, worst, slews, paths, cells, setup_chains


def read_swaps(path):
    swaps = {}
    order = []
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                if not line.strip():
                    continue
                # Tcl list of two: a name with brackets comes in braces
                line = line.strip()
                if line.startswith("{"):
                    name, master = line[1:].split("} ", 1)
                else:
                    name, master = line.rsplit(" ", 1)
                if name not in swaps:
                    order.append(name)
                swaps[name] = master.strip()
    return swaps, order


def tcl_word(text):
    if any(char in text for char in " []{}$\\\"") :
        return "{" + text + "}"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tables", nargs="+", help="CORNER=FILE")
    parser.add_argument("--swaps", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--status", required=True)
    parser.add_argument("--setup-ps", type=float, required=True, help="setup slack to reach")
    parser.add_argument("--hold-ps", type=float, required=True, help="hold slack to keep")
    parser.add_argument("--flop-step-ps", type=float, required=True,
                        help="hold that a register one flavor faster costs its pins")
    parser.add_argument("--leaf-step-ps", type=float, required=True,
                        help="setup that a clock buffer one flavor slower costs its registers' outputs")
    parser.add_argument("--chain-step-ps", type=float, required=True,
                        help="setup that a chain cell one flavor slower costs")
    parser.add_argument("--chain-gain-ps", type=float, required=True,
                        help="hold that a chain cell one flavor slower gains")
    parser.add_argument("--leaf-hold-ps", type=float, required=True,
                        help="hold that a clock buffer one flavor slower costs its registers")
    parser.add_argument("--cell-step-ps", type=float, required=True,
                        help="hold that a path cell one flavor faster costs")
    parser.add_argument("--removals-out",
                        help="hold buffers to take out where no swap is left (no removal without it)")
    parser.add_argument("--removal-gain", type=float, default=1.1,
                        help="setup at SS that a removed buffer's early delay there gives, as a factor")
    parser.add_argument("--no-clock", action="store_true",
                        help="leave the clock tree as it is (a frozen tree)")
    parser.add_argument("--cells-out", required=True,
                        help="the path cells whose hold the next pass gives")
    args = parser.parse_args()

    tables = {}
    for item in args.tables:
        corner, _, path = item.partition("=")
        tables[corner] = read_table(path)
    corners = sorted(tables)
    modes = ("func", "shift")

    def values(inst, index):
        found = [tables[c][0][m][inst][index] for c in corners for m in modes if inst in tables[c][0][m]]
        if not found:
            sys.exit(f"fix_pick: register {inst} is in no table")
        return found

    regs = tables[corners[0]][0]["func"]
    data_setup = {inst: min(values(inst, 3)) for inst in regs}
    data_hold = {inst: min(values(inst, 4)) for inst in regs}
    out_setup = {inst: min(values(inst, 5)) for inst in regs}
    out_hold = {inst: min(values(inst, 6)) for inst in regs}
    master = {inst: entry[0] for inst, entry in regs.items()}
    leaf_of = {inst: entry[1] for inst, entry in regs.items()}
    leaf_master = {entry[1]: entry[2] for entry in regs.values() if entry[1] != "-"}
    sinks = collections.defaultdict(list)
    for inst, leaf in leaf_of.items():
        sinks[leaf].append(inst)

    def removal_plan(inst, slack):
        """A buffer out of the chain of the data pin that misses setup, and
        chain cells slower for the hold that it costs that pin."""
        delays = {}
        pin_holds = {}
        for c in corners:
            for m in modes:
                for cell, cell_master, delay, pin_hold in tables[c][6][m].get(inst, []):
                    pin_holds[c] = min(pin_holds.get(c, 1e9), pin_hold)
                    if delay is not None and m == "func":
                        delays.setdefault(cell, {})[c] = (cell_master, delay)
        best = None
        for cell, by_corner in delays.items():
            if len(by_corner) != len(corners) or cell in moves or cell in removals:
                continue
            if not by_corner[corners[0]][0].startswith("BUF"):
                continue
            if "SS" not in by_corner:
                continue
            setup_after = slack + args.removal_gain * by_corner["SS"][1]
            holds = [pin_holds.get(c) for c in corners]
            if None in holds or setup_after < args.setup_ps:
                continue
            hold_after = min(h - by_corner[c][1] for h, c in zip(holds, corners))
            if best is None or hold_after > best[2]:
                best = (cell, setup_after, hold_after)
        if best is None:
            return None
        cell, setup_after, hold_after = best
        plan = []
        if hold_after < args.hold_ps:
            chain = tables["SS"][6]["func"].get(inst, []) if "SS" in tables else []
            plan = chain_plan(inst, args.hold_ps - hold_after, setup_after - args.setup_ps, {cell}, chain)
            if plan is None:
                return None
        return cell, setup_after, hold_after, plan

    def try_removal(inst, slack):
        if args.removals_out is None:
            return False
        found = removal_plan(inst, slack)
        if found is None:
            return False
        cell, setup_after, hold_after, plan = found
        removals[cell] = f"{inst}: setup {slack:.2f} to {setup_after:.2f} ps, hold down to {hold_after:.2f} ps"
        for chain_cell, old, new in plan:
            move(chain_cell, old, new, f"hold of {inst} after {cell} comes out")
        return True

    # Path cells from every corner's table (the slow one names nearly all)
    path_cells = collections.defaultdict(dict)
    for c in corners:
        for reg, entries in tables[c][4].items():
            for cell, cell_name, cell_master, _ in entries:
                path_cells[reg].setdefault(cell, (cell_name, cell_master))

    swaps, order = read_swaps(args.swaps)
    moves = {}
    removals = {}
    waiting_removal = []
    left = []

    def move(inst, old_master, new_master, reason):
        moves[inst] = (old_master, new_master, reason)

    def worst_chain(inst):
        chain, worst = [], None
        for c in corners:
            for m in modes:
                entry = tables[c][0][m].get(inst)
                if entry and (worst is None or entry[4] < worst):
                    worst = entry[4]
                    chain = tables[c][1][m].get(inst, [])
        return chain

    def chain_plan(inst, need_ps, setup_room_ps, taken, chain=None):
        """Enough chain cells one flavor slower for need_ps of hold, or None."""
        steps = max(1, math.ceil(need_ps / args.chain_gain_ps))
        if setup_room_ps < steps * args.chain_step_ps:
            return None
        plan = []
        for cell, cell_master, *_ in (worst_chain(inst) if chain is None else chain):
            if cell in moves or cell in taken or cell in removals:
                continue
            current = swaps.get(cell, cell_master)
            slower = step(current, -1)
            if slower:
                plan.append((cell, current, slower))
            if len(plan) == steps:
                return plan
        return None

    # Setup misses
    setup_misses = sorted((slack, inst) for inst, slack in data_setup.items() if slack < args.setup_ps)
    hold_misses = sorted((slack, inst) for inst, slack in data_hold.items() if slack < args.hold_ps)
    for slack, inst in setup_misses:
        if data_hold[inst] < args.hold_ps:
            left.append(f"{inst}: setup {slack:.2f} ps and hold {data_hold[inst]:.2f} ps both short")
            continue
        faster = step(master[inst], +1)
        room = min(data_hold[inst], out_hold[inst]) - args.hold_ps
        if faster and room >= args.flop_step_ps:
            move(inst, master[inst], faster, f"setup {slack:.2f} ps")
            continue
        # The path's cells, with their hold known at every corner
        path_moves = []
        waiting = 0
        for cell, (cell_name, cell_master) in path_cells.get(inst, {}).items():
            faster = step(cell_master, +1)
            if not faster or cell in moves:
                continue
            holds = [tables[c][5].get(cell) for c in corners]
            if None in holds:
                waiting += 1
                continue
            if min(holds) >= args.hold_ps + args.cell_step_ps:
                path_moves.append((cell, cell_master, faster))
        if path_moves:
            for cell, cell_master, faster in path_moves:
                move(cell, cell_master, faster, f"path of {inst} at setup {slack:.2f} ps")
            continue
        if waiting:
            left.append(f"{inst}: setup {slack:.2f} ps, {waiting} path cells wait for their hold")
            continue
        leaf = leaf_of[inst]
        if args.no_clock:
            waiting_removal.append((inst, slack, "the clock tree is frozen"))
            continue
        slower = step(leaf_master.get(leaf, ""), -1) if leaf != "-" else None
        if leaf in moves:
            continue
        if slower and all(out_setup[s] >= args.setup_ps + args.leaf_step_ps for s in sinks[leaf]):
            # The registers on the buffer that would fall under the hold
            # margin get their chains slowed in the same pass
            plans, taken, blocked = [], set(), None
            for sink in sinks[leaf]:
                after = data_hold[sink] - args.leaf_hold_ps
                if after >= args.hold_ps:
                    continue
                plan = chain_plan(sink, args.hold_ps - after, data_setup[sink] - args.setup_ps, taken)
                if plan is None:
                    blocked = sink
                    break
                plans.append((sink, plan))
                taken.update(cell for cell, _, _ in plan)
            if blocked is None:
                move(leaf, leaf_master[leaf], slower,
                     f"clock of {len(sinks[leaf])} registers, {inst} at setup {slack:.2f} ps")
                for sink, plan in plans:
                    for cell, old, new in plan:
                        move(cell, old, new, f"hold of {sink} under the slower clock")
                continue
            waiting_removal.append((inst, slack, f"the clock buffer {leaf} would leave {blocked} "
                                    f"short of hold with no chain to slow"))
            continue
        waiting_removal.append((inst, slack, None))

    # Hold misses: enough cells of the chain at the corner and mode where the
    # miss is worst
    for slack, inst in hold_misses:
        if data_setup[inst] < args.setup_ps:
            continue
        plan = chain_plan(inst, args.hold_ps - slack, data_setup[inst] - args.setup_ps, set())
        if plan:
            for cell, old, new in plan:
                move(cell, old, new, f"hold of {inst} {slack:.2f} ps")
        else:
            left.append(f"{inst}: hold {slack:.2f} ps, setup {data_setup[inst]:.2f} ps: no chain cells to slow")

    # Slew misses
    slew_misses = {}
    for c in corners:
        for pin, driver, driver_master in tables[c][3]:
            slew_misses[pin] = (driver, driver_master)
    for pin, (driver, driver_master) in sorted(slew_misses.items()):
        faster = step(swaps.get(driver, driver_master), +1) if driver != "-" else None
        if faster and driver not in moves:
            move(driver, swaps.get(driver, driver_master), faster, f"slew at {pin}")
        elif driver not in moves:
            left.append(f"{pin}: over its slew limit, driver {driver} {driver_master}: no move")

    # Buffers come out only in a pass with no swap left to make, so that the
    # one route comes after every swap that could have served instead
    swap_moves = len(moves)
    for inst, slack, reason in waiting_removal:
        if not swap_moves and try_removal(inst, slack):
            continue
        why = reason or (f"hold {data_hold[inst]:.2f} ps, output hold {out_hold[inst]:.2f} ps, {master[inst]}, "
                         f"clock buffer {leaf_of[inst]} {leaf_master.get(leaf_of[inst], '-')}")
        if swap_moves and args.removals_out is not None:
            left.append(f"{inst}: setup {slack:.2f} ps: {why}; a buffer may come out in a pass without swaps")
        else:
            left.append(f"{inst}: setup {slack:.2f} ps: {why}: no move")

    for inst, (old, new, reason) in sorted(moves.items()):
        if inst not in swaps:
            order.append(inst)
        swaps[inst] = new
        print(f"fix: {inst} {old} -> {new} ({reason})")
    for cell, reason in sorted(removals.items()):
        print(f"fix: {cell} out ({reason})")
    for line in left:
        print(f"fix: left {line}")
    for c in corners:
        for m in modes:
            setup, hold = tables[c][2][m]
            print(f"fix: {c} {m} worst setup {setup:.2f} ps, hold {hold:.2f} ps")
    print(f"fix: {len(setup_misses)} setup misses, {len(hold_misses)} hold misses, {len(slew_misses)} slew misses, "
          f"{len(moves)} moves, {len(removals)} buffers out, {len(swaps)} swaps in all")

    with open(args.cells_out + ".tmp", "w") as handle:
        names = sorted({entry[0] for entries in path_cells.values() for entry in entries.values()})
        handle.write("".join(name + "\n" for name in names))
    os.replace(args.cells_out + ".tmp", args.cells_out)
    with open(args.out + ".tmp", "w") as handle:
        for inst in order:
            handle.write(f"{tcl_word(inst)} {swaps[inst]}\n")
    os.replace(args.out + ".tmp", args.out)
    if args.removals_out is not None:
        with open(args.removals_out + ".tmp", "w") as handle:
            handle.write("".join(cell + "\n" for cell in sorted(removals)))
        os.replace(args.removals_out + ".tmp", args.removals_out)
    misses = len(setup_misses) + len(hold_misses) + len(slew_misses)
    status = "met" if not misses else ("moved" if moves or removals else "stuck")
    with open(args.status, "w") as handle:
        handle.write(status + "\n")
    print(f"fix: status {status}")


if __name__ == "__main__":
    main()
