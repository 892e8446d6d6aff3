#!/usr/bin/env python3
"""Write a level's routed-database ECO list (flow/LEVEL/eco_route.tcl) from the candidates that
scripts/eco_pick.tcl printed for one sign-off run, the run's slew report, and the hold edits
chosen by hand (HOLD below, each with its reason). A later round keeps the edits of the list it
starts from (--keep), since the flow applies the whole list to the routed database, and adds the
edits that scripts/eco_trial.tcl settled on that run's sign-off database (--trial)."""

import argparse
import re
import sys

# Hold edits on the sign-off run of T20 (build/signoff_t20a): load pin, delay cell, reason.
# Buffers go ahead of the pin named, so that only the paths through it slow down.
HOLD = {
    "T20": [
        ("u_reset/u_sync/stage$_DFF_P_/D", "HB4xp67_ASAP7_75t_R",
         "rst_n to the synchroniser, -55.1 ps at SS and -53.5 ps at FF in shift; two cells"),
        ("u_reset/u_sync/stage$_DFF_P_/D", "HB4xp67_ASAP7_75t_R", ""),
        ("u_reset/core_in_reset$_DFF_P_/D", "HB4xp67_ASAP7_75t_R",
         "-45.9 ps at FF in shift; setup over 200 ps at SS"),
        ("u_reset/core_in_reset$_DFF_P_/D", "HB2xp67_ASAP7_75t_R", ""),
        ("u_launch_fifo/g_entry[1].count[2]$_DFF_P_/SI", "HB2xp67_ASAP7_75t_R",
         "scan input, -10.6 ps at FF; setup over 200 ps"),
        ("u_launch_fifo/g_entry[1].count[0]$_DFF_P_/SI", "HB2xp67_ASAP7_75t_R",
         "scan input, -10.4 ps at FF; setup over 200 ps"),
        # request_oldest misses setup too (-27.3 and -43.8 ps at SS, from wr*_producer through
        # _1259_/B1); the hold path comes from wr*_valid through _1222_ into _1259_/A1 alone.
        ("g_port[0].u_port_in/_1259_/A1", "HB2xp67_ASAP7_75t_R",
         "wr0_valid branch to request_oldest, -7.7 ps at FF"),
        ("g_port[2].u_port_in/_1259_/A1", "HB2xp67_ASAP7_75t_R",
         "wr2_valid branch to request_oldest, -5.3 ps at FF"),
    ],
}

HOLD["T22"] = [
    ("u_reset/u_sync/stage$_DFF_P_/D", "HB4xp67_ASAP7_75t_R",
     "rst_n to the synchroniser, -47.1 ps at FF in shift; two cells, as T20's final pair"),
    ("u_reset/u_sync/stage$_DFF_P_/D", "HB3xp67_ASAP7_75t_R", ""),
    ("u_reset/core_in_reset$_DFF_P_/D", "HB4xp67_ASAP7_75t_R",
     "-30.5 ps at FF in shift; setup over 200 ps at SS"),
    ("u_reset/core_in_reset$_DFF_P_/D", "HB2xp67_ASAP7_75t_R", ""),
]

HOLD["T23"] = HOLD["T22"][:2] + [
    ("u_reset/core_in_reset$_DFF_P_/D", "HB4xp67_ASAP7_75t_R", "setup over 200 ps at SS"),
    ("u_reset/core_in_reset$_DFF_P_/D", "HB2xp67_ASAP7_75t_R", ""),
] + [
    (f"g_port[0].u_port_in/next_producer[{bit}]$_DFF_P_/D", cell,
     f"wr0_producer[{bit}], -40.6 to -48.3 ps at SS and -33.3 to -37.4 ps at FF in func; setup +264 ps at SS"
     if bit == 0 and cell.startswith("HB4") else "")
    for bit in range(5) for cell in ("HB4xp67_ASAP7_75t_R", "HB2xp67_ASAP7_75t_R")
] + [
    ("u_launch/launch_room$_DFF_P_/CLK", "HB3xp67_ASAP7_75t_R",
     "launch_room's clock, 44 ps before the mean at SS: a delay cell takes ln_count[1] from -51.2 to +1.1 ps "
     "at SS on sign-off's wires (its register 27 ps after the mean), hold at D +13.6 ps at FF"),
    ("u_launch/launch_room$_DFF_P_/SI", "HB1xp67_ASAP7_75t_R",
     "its scan input's hold at FF in shift falls to +5.2 ps with the clock delay"),
    ("u_slice0/scan_in", "HB2xp67_ASAP7_75t_R", "the chain into u_slice0, -8.1 ps at FF"),
    ("u_launch_fifo/g_entry[20].producer[2]$_DFF_P_/SI", "HB1xp67_ASAP7_75t_R", "scan input, -2.1 ps at FF"),
]

HOLD["T24"] = HOLD["T22"][:2] + [
    ("u_reset/core_in_reset$_DFF_P_/D", "HB4xp67_ASAP7_75t_R", "-34.8 ps at FF in shift; setup over 200 ps at SS"),
    ("u_reset/core_in_reset$_DFF_P_/D", "HB2xp67_ASAP7_75t_R", ""),
] + [
    (f"g_port[{port}].u_port_in/next_producer[{bit}]$_DFF_P_/D", cell,
     f"wr{port}_producer, -20.0 to -41.9 ps at SS and FF in func on all four ports; setup +112 ps or more at SS "
     "with both cells in scripts/eco_trial.tcl" if port == 0 and bit == 0 and cell.startswith("HB4") else "")
    for port in range(4) for bit in range(5) for cell in ("HB4xp67_ASAP7_75t_R", "HB2xp67_ASAP7_75t_R")
    if not (port == 3 and bit in (0, 2) and cell.startswith("HB4"))
] + [
    # T24e: wr3_producer[0] and [2] met hold in T24 and missed setup by 5.4 ps with both cells
    ("u_launch/_2142_/A", "HB1xp67_ASAP7_75t_R", "ln_count[6]'s branch to launch_room, -1.3 ps at FF in T24e"),
    ("u_launch/launch_room$_DFF_P_/CLK", "HB2xp67_ASAP7_75t_R",
     "launch_room's clock: ln_count[1] -17.6 ps at SS; HB3xp67 there left its D -8.5 ps at FF in the trial"),
    ("u_launch/launch_room$_DFF_P_/SI", "HB1xp67_ASAP7_75t_R", "its scan input's hold with the clock delay"),
]
# Round 3 (from flat timing of T24f with S25): the delay cells that round 1 put at u_reg_core's
# {drop,evict,hit,store}_events[1] for the st_ budget's hold are left out. Flat timing read 42 to
# 55 ps of hold share to spare there at FF, and the cells took u_slice1's st_ over its 260 ps setup
# budget (up to 314.7 ps).

# T25: the first route on the RTL of release 1.2 (eight requests ahead). Sign-off's timing group on
# it (build/signoff_t25_timing) misses hold on the same classes as T24, read per pin with
# sign-off's own database and SPEF at SS, TT and FF.
T25_PRODUCER_BITS = {0: (0, 1, 2, 3, 4), 1: (1, 3, 4), 2: (1, 3)}
T25_SCAN_INPUTS = [
    ("u_launch_fifo/g_entry[14].count[1]$_DFF_P_/SI", "HB2xp67_ASAP7_75t_R", -9.5),
    ("u_launch_fifo/g_entry[17].producer[4]$_DFF_P_/SI", "HB2xp67_ASAP7_75t_R", -8.9),
    ("u_launch_fifo/g_entry[29].count[4]$_DFF_P_/SI", "HB2xp67_ASAP7_75t_R", -8.0),
    ("u_reg_core/u_drop_counter/count[2]$_SDFF_PP0_/SI", "HB1xp67_ASAP7_75t_R", -6.7),
    ("g_port[1].u_port_in/head_data[4]$_DFF_P_/SI", "HB1xp67_ASAP7_75t_R", -5.3),
    ("u_launch_fifo/g_entry[18].producer[3]$_DFF_P_/SI", "HB1xp67_ASAP7_75t_R", -4.4),
    ("u_reg_core/u_drop_counter/count[7]$_SDFF_PP0_/SI", "HB1xp67_ASAP7_75t_R", -4.2),
    ("u_launch_fifo/g_entry[22].producer[3]$_DFF_P_/SI", "HB1xp67_ASAP7_75t_R", -3.7),
    ("u_launch_fifo/g_entry[23].producer[3]$_DFF_P_/SI", "HB1xp67_ASAP7_75t_R", -3.3),
    ("u_launch_fifo/g_entry[17].count[2]$_DFF_P_/SI", "HB1xp67_ASAP7_75t_R", -3.0),
    ("u_launch_fifo/g_entry[26].producer[4]$_DFF_P_/SI", "HB1xp67_ASAP7_75t_R", -1.0),
    ("u_launch_fifo/g_entry[28].count[4]$_DFF_P_/SI", "HB1xp67_ASAP7_75t_R", -0.7),
    ("g_port[2].u_port_in/head_data[102]$_DFF_P_/SI", "HB1xp67_ASAP7_75t_R", 0.5),
    ("u_crossbar/g_slice[2].data_q[125]$_DFF_P_/SI", "HB1xp67_ASAP7_75t_R", 0.6),
    ("u_crossbar/g_slice[1].data_q[52]$_DFF_P_/SI", "HB1xp67_ASAP7_75t_R", 1.4),
]
HOLD["T25"] = [
    ("u_reset/u_sync/stage$_DFF_P_/D", "HB4xp67_ASAP7_75t_R",
     "rst_n to the synchroniser, -44.6 ps at FF and -36.8 ps at SS in shift; two cells, as T24's pair"),
    ("u_reset/u_sync/stage$_DFF_P_/D", "HB3xp67_ASAP7_75t_R", ""),
    ("u_reset/core_in_reset$_DFF_P_/D", "HB4xp67_ASAP7_75t_R", "-28.2 ps at FF in shift; setup over 200 ps at SS"),
    ("u_reset/core_in_reset$_DFF_P_/D", "HB2xp67_ASAP7_75t_R", ""),
] + [
    (f"g_port[{port}].u_port_in/next_producer[{bit}]$_DFF_P_/D", cell,
     "wr*_producer on ports 0 to 2, -30.1 to -51.3 ps at SS, -26.8 to -42.5 ps at TT and -25.0 to -36.9 ps at FF "
     "in func; setup over 200 ps at SS" if (port, bit) == (0, 0) and cell.startswith("HB4") else "")
    for port, bits in T25_PRODUCER_BITS.items() for bit in bits for cell in ("HB4xp67_ASAP7_75t_R", "HB2xp67_ASAP7_75t_R")
] + [
    (pin, cell, f"scan input, {slack:+.1f} ps at FF in func and shift; setup over 200 ps")
    for pin, cell, slack in T25_SCAN_INPUTS
] + [
    # With an HB3xp67 the register would sit 45.9 ps after the mean at SS, over the port-skew limit of
    # 44.45 ps; with an HB2xp67 it sits 31.2 ps after it, and the path needs the flop's LVT twin too
    # (probe on sign-off's database and SPEF: setup +3.8 ps at SS, hold +14.4 ps at D and +11.6 ps
    # at SI at FF, the swap is in picks_T25.log).
    ("u_launch/launch_room$_DFF_P_/CLK", "HB2xp67_ASAP7_75t_R",
     "launch_room's clock: ln_count[1] -37.1 ps at SS, as in T22 to T24"),
]

# T25a: round 2, from the budget shares of T25a with S26 (check-budget-share: 13 of 200 over): three
# scan inputs below 5 ps at FF in both modes; setup +200 ps or more at SS.
HOLD["T25a"] = [
    ("u_crossbar/g_slice[1].data_q[97]$_DFF_P_/SI", "HB1xp67_ASAP7_75t_R", "scan input, +2.1 ps at FF in func and shift"),
    ("u_launch_fifo/g_entry[31].count[0]$_DFF_P_/SI", "HB1xp67_ASAP7_75t_R", "scan input, +3.7 ps at FF"),
    ("u_launch_fifo/g_entry[18].count[5]$_DFF_P_/SI", "HB1xp67_ASAP7_75t_R", "scan input, +4.2 ps at FF"),
]

HOLD["T23f"] = []

HOLD["T23e"] = [
    ("u_crossbar/g_slice[2].data_q[66]$_DFF_P_/SI", "HB1xp67_ASAP7_75t_R", "scan input, -0.1 ps at FF in func and shift"),
]

# Repeaters halfway along long nets: run -> (driver pin, buffer cell, reason)
REPEATERS = {
    "T23": [("input3359/Y", "BUFx12f_ASAP7_75t_L",
             "ln_count[1] from its input buffer at the north edge to the launch allocator 130 um south (T22: 4.9 kohm and 20 fF in sign-off's extraction)")],
}

# Drivers whose slew misses show only at their loads' pins (max_slew.rpt lists the load): run ->
# (driver instance, reason)
SLEW_DRIVERS = {
    "T24": [(name, "output-port nets from the merge, now some 130 um from the south edge: 326 to 332 ps at the "
             "port buffers' inputs at SS" if name.endswith("_4865_") else "")
            for name in ("u_merge/_4865_", "u_merge/_2671_", "u_merge/_2677_", "u_merge/_4487_")],
    # every driver above 285 ps at SS on T25's sign-off database and SPEF (report_check_types at a 285 ps
    # limit), since each ECO reroutes the nets it touches and moves the slew of its neighbours
    "T25": [(name, "crossbar and merge drivers of long nets, 287 to 388 ps at SS; 13 pins over 320 ps"
             if name == "u_crossbar/_1974_" else "")
            for name in ("u_crossbar/_1974_", "u_crossbar/_1984_", "u_crossbar/_1972_", "u_crossbar/_1978_", "u_crossbar/_1982_", "u_crossbar/_3288_", "u_crossbar/_1963_", "u_merge/_5297_", "u_crossbar/_1992_", "u_merge/_2819_", "u_crossbar/_3290_", "u_crossbar/_1998_", "u_merge/_2947_", "u_crossbar/_1987_", "u_crossbar/_1988_", "u_crossbar/_3287_", "u_merge/_2901_", "u_merge/_2906_", "u_crossbar/_3261_", "u_merge/_2909_", "u_crossbar/_1985_", "u_merge/_2948_", "u_merge/_5374_", "u_crossbar/_1969_", "u_crossbar/_1991_", "u_merge/_2930_", "u_merge/_2929_", "u_crossbar/_1994_", "u_merge/_2946_", "u_merge/_2903_", "u_crossbar/_3282_", "u_merge/_5380_", "u_merge/_2859_")],
}

# Changes to a kept round's delay cells, which a later round cannot name (the flow names them when it
# places them): run -> (load pin, which of the pin's hold lines, 1 first, old cell, new cell, reason).
HOLD_CHANGES = {
    "T20h": [
        ("u_reset/u_sync/stage$_DFF_P_/D", 2, "HB4xp67_ASAP7_75t_R", "HB3xp67_ASAP7_75t_R",
         "flat timing of T20h with S23: func setup -9.3 ps at SS from rst_n; sign-off +14.9 ps at SS "
         "and shift hold +36.6 ps at FF; with HB3xp67 in eco_trial.tcl +43.0 ps and +27.6 ps"),
    ],
}

# drivers of slew misses: a stronger cell of the same function
UPSIZE = {
    "INVx1_ASAP7_75t_R": "INVx3_ASAP7_75t_R",
    "INVx2_ASAP7_75t_R": "INVx4_ASAP7_75t_R",
    "INVx3_ASAP7_75t_R": "INVx5_ASAP7_75t_R",
    "BUFx2_ASAP7_75t_R": "BUFx4f_ASAP7_75t_R",
    "BUFx3_ASAP7_75t_R": "BUFx6f_ASAP7_75t_R",
    "BUFx4_ASAP7_75t_R": "BUFx6f_ASAP7_75t_R",
    "BUFx4f_ASAP7_75t_R": "BUFx6f_ASAP7_75t_R",
}


def odb_name(name):
    """The database escapes brackets in instance names."""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="run whose hold edits apply (key of HOLD)")
    parser.add_argument("--picks", nargs="*", default=[], help="eco_pick.tcl logs of the slow corner")
    parser.add_argument("--keep", help="the list of the earlier round, whose edits stay")
    parser.add_argument("--trial", help="edits written by eco_trial.tcl (resize, swap, clock lines)")
    parser.add_argument("--trial-note", default="settled by scripts/eco_trial.tcl (SS grow, FF and TT hold check)",
                        help="how the trial edits were chosen and checked, for the list's comment")
    parser.add_argument("--slew", required=True, help="sign-off's max_slew.rpt at the slow corner")
    parser.add_argument("--netlist", required=True, help="sign-off's layout/final.v")
    parser.add_argument("--source", required=True, help="what the inputs came from, for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = open(args.netlist).read()
    hold = HOLD.get(args.run, [])

    # the earlier round, read before the output is opened (it may be the same file)
    kept_header, kept_body, kept_names = [], [], set()
    if args.keep:
        lines = open(args.keep).read().splitlines()
        start = lines.index("set eco_route {}")
        kept_header = [line for line in lines[:start] if line.startswith("# from ")]
        kept_body = lines[start + 1:]
        for line in kept_body:
            match = re.match(r"^lappend eco_route \{(resize|swap) \{(\S+)\}", line)
            if match:
                kept_names.add(match.group(2).replace("\\[", "[").replace("\\]", "]"))

    for pin, which, old_cell, new_cell, reason in HOLD_CHANGES.get(args.run, []):
        line = f"lappend eco_route {{hold {{{odb_name(pin)}}} {old_cell}}}"
        places = [k for k, text in enumerate(kept_body) if text == line]
        if len(places) < which:
            sys.exit(f"eco_list: no hold line {which} of {pin} with {old_cell} in {args.keep}")
        kept_body[places[which - 1]] = f"# {reason}\nlappend eco_route {{hold {{{odb_name(pin)}}} {new_cell}}}"

    trial = []
    superseded = []
    if args.trial:
        for line in open(args.trial):
            if not line.strip() or line.startswith("#"):
                continue
            match = re.match(r"^(resize|swap|clock) \{(\S+)\} (\S+) (\S+)$", line)
            if not match:
                sys.exit(f"eco_list: unparsed line in {args.trial}: {line.strip()}")
            kind, name, old, new = match.groups()
            if name in kept_names:
                # a later round supersedes an earlier edit of the same cell: the earlier line goes,
                # and the edit starts from the master that the routed database has
                pattern = re.compile(r"^lappend eco_route \{(?:resize|swap) \{" + re.escape(odb_name(name)) +
                                     r"\} (\S+) (\S+)\}$")
                lines = [line for line in kept_body if pattern.match(line)]
                if len(lines) != 1 or pattern.match(lines[0]).group(2) != old:
                    sys.exit(f"eco_list: {name} is edited in both rounds, and {old} is not what the first made")
                old = pattern.match(lines[0]).group(1)
                kept_body.remove(lines[0])
                kept_names.discard(name)
                kind = "resize"
                superseded.append(name)
            trial.append((kind, name, old, new))

    def master_of(instance):
        match = re.search(r"^\s*(\S+)\s+\\?" + re.escape(instance) + r"\s+\(", netlist, re.M)
        if not match:
            sys.exit(f"eco_list: {instance} is not in {args.netlist}")
        return match.group(1)

    # slew misses
    resizes = {}
    for line in open(args.slew):
        match = re.match(r"^(\S+)/Y\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)", line)
        if match and match.group(1) not in resizes:
            if match.group(1) in kept_names:
                sys.exit(f"eco_list: slew driver {match.group(1)} was edited in the earlier round")
            master = master_of(match.group(1))
            if master not in UPSIZE:
                sys.exit(f"eco_list: no stronger cell listed for {master} ({match.group(1)})")
            resizes[match.group(1)] = (master, UPSIZE[master])

    for name, reason in SLEW_DRIVERS.get(args.run, []):
        if name in resizes:
            continue
        master = master_of(name)
        if master not in UPSIZE:
            sys.exit(f"eco_list: no stronger cell listed for {master} ({name})")
        resizes[name] = (master, UPSIZE[master])

    # threshold swaps; port input buffers and hold cells stay, since the input registers' hold
    # rests on them
    swaps = {}
    for log in args.picks:
        for line in open(log):
            match = re.match(r"^GSR PICK swap \{(\S+)\} (\S+) (\S+)$", line)
            if not match:
                continue
            name, old, new = match.groups()
            leaf = name.split("/")[-1]
            if name in resizes or re.match(r"(input|hold)\d+$", leaf):
                continue
            swaps[name] = (old, new)

    with open(args.out, "w") as out:
        level = args.out.split("/")[-2] if "/" in args.out else "gsr_top"
        out.write(f"# Routed-database ECO list of {level}, generated by scripts/eco_list.py (edit the generator)\n")
        for line in kept_header:
            out.write(line + "\n")
        out.write(f"# from {args.source}\n")
        out.write("set eco_route {}\n")
        if kept_body:
            out.write("\n".join(kept_body).rstrip("\n") + "\n")
            out.write(f"\n# round of run {args.run}\n")
        if trial:
            out.write(f"\n# setup: {len(trial)} edits {args.trial_note}\n")
            if superseded:
                out.write(f"# superseding the earlier round's edit of {', '.join(superseded)}\n")
            for kind, name, old, new in trial:
                if kind == "clock":
                    out.write(f"lappend eco_route {{clock {{{odb_name(name)}}} {new}}}\n")
                else:
                    out.write(f"lappend eco_route {{{kind} {{{odb_name(name)}}} {old} {new}}}\n")
        out.write(f"\n# hold: {len(hold)} delay cells\n")
        for pin, cell, reason in hold:
            if reason:
                out.write(f"# {reason}\n")
            out.write(f"lappend eco_route {{hold {{{odb_name(pin)}}} {cell}}}\n")
        repeaters = REPEATERS.get(args.run, [])
        if repeaters:
            out.write(f"\n# repeaters: {len(repeaters)} long nets\n")
        for pin, cell, reason in repeaters:
            if reason:
                out.write(f"# {reason}\n")
            out.write(f"lappend eco_route {{repeater {{{odb_name(pin)}}} {cell}}}\n")
        out.write(f"\n# slew: {len(resizes)} drivers of long nets\n")
        for name, (old, new) in sorted(resizes.items()):
            out.write(f"lappend eco_route {{resize {{{odb_name(name)}}} {old} {new}}}\n")
        out.write(f"\n# setup: {len(swaps)} cells on the paths that miss setup at SS, to LVT\n")
        for name, (old, new) in sorted(swaps.items()):
            out.write(f"lappend eco_route {{swap {{{odb_name(name)}}} {old} {new}}}\n")
    print(f"eco_list: {len(kept_names)} kept, {len(trial)} trial, {len(hold)} hold, {len(resizes)} resize, "
          f"{len(swaps)} swap edits in {args.out}")


if __name__ == "__main__":
    main()
