# Chachani-CNS

Chachani-CNS is an eight-port 100 Mb/s consist network switch for TRDP
process data (PD) and message data (MD) on IHP SG13G2 at 115 MHz. Eight RMII
ports feed receive slices that check the FCS and parse the Ethernet, VLAN,
IPv4, UDP and TRDP headers. A two-way table of 1,024 entries classifies each
frame by ComId and VLAN ID. PD is forwarded cut-through at strict priority,
MD waits in shaped queues, and frames are stored as 64-byte cells in a shared
buffer of eight 512x64 SRAM banks chained through a 512x16 link SRAM. An SPI
register port loads the table and reads the counters. The chip is one flat
level, `chachani`, with 86 pads and eleven SRAMs.

![Placed layout (run 015)](doc/images/layout.png)

The documents are in `doc/`: the specification with its floorplan and
clocking (`specification.rst`), the interface seen at the pins and registers
(`interface.rst`), the buffer protocol and its model checks
(`buffer_protocol.rst`), the review table (`design_review.rst`) and the
integration notes (`integration.rst`). Run records are in `runs/`.

## Status

The design is not signed off. The second full pass (run 015) places every
unit in the region the plan gives it and widens the spine to 630 um, which
took the global route from 16,570 overflow (run 013) to 2,890 and the
detailed route from 28,317 violations after four passes to 9,892 after
five. The route still keeps its overflow into detailed routing, at the
mouth of channel T beside the clock root and in the east pad ring, and the
stage was stopped in its antenna round, so run 015 has no routed
database, no GDS and no sign-off run of its layout. The sign-off figures
below are therefore still those of run 013's layout where a row says so.
Every open item of the sign-off command is listed in `signoff/pending`.

The targets are given against the measured results in the following table.
Rows marked run 015 come from the flow at commit 6da0b50 (RTL at commit
dc27530); rows marked run 013 come from its routed database (flow at commit
ee375e7) and the sign-off groups run on it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Line rate, full load | at least 99% | 100.0% | `+test=workload`, `signoff run --only bench` (RTL) |
| Cut-through, last ComId bit to first preamble dibit | at most 26 core cycles | 19 | `+test=cut_through`, all phases tried (RTL) |
| Global route | no overflow | 2,890 after 15 iterations (run 015), 16,570 (run 013) | `scripts/congestion_map.py`, open |
| Routing | no violation | 9,892 after pass 4 (run 015, router's count), 28,317 (run 013, sign-off) | open |
| Setup at 115 MHz, every corner | WNS at least 0 | -13.61 ns slow at global route (run 015); -9.73 ns slow, -6.14 ns typical, -4.47 ns fast (run 013, func) | open |
| Hold, every corner | at least 0 | -1.23 ns slow at global route (run 015); -1.56 ns slow, -1.35 ns fast (run 013, func) | open |
| Antenna | no violation | 1,065 nets at global route (run 015); 634 nets (run 013) | open |
| Core clock insertion and skew | 3.5 ns, 0.6 ns | 5.30/1.34 ns slow, 3.53/0.90 typical, 2.52/0.66 fast (run 015, tree stage, placement parasitics); 7.16/2.85 slow routed (run 013) | `scripts/clock_tree.py`, open |
| Core utilization of the free area | 52%, at most 55% | 49.0% placed (run 015); 64.4% final (run 013) | floorplan check; `scripts/utilization.py` on the final layout, open |
| Instances | about 32,000 planned | 85,590 cells without fillers (run 013) | final layout |
| Static IR drop per rail | 1.6% at full-load power | 0.05% (run 013) | `signoff` ir |
| Idle and partial-load power | 15% and 30% of full load | 6.2% and 16.4% (run 013, estimate, RTL activity) | `scripts/power_ratios.py` |
| Flops behind clock gates | at least 95% | 98.74% (run 013) | `scripts/gated_flops.py` |
| SRAM enabled only with an access | all three workloads | none without an access | `scripts/sram_enables.py` on the RTL |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | pass (run 013) | `scripts/tm2_spacing.py` on the sealed GDS |
| Scan shift through every chain | 8 chains | pass (run 013) | `scripts/scan_shift.py` |
| BIST on the final netlist | pass | pass (run 013) | `scripts/bist_netlist.sh` |
| No unknown control output after reset | four-state run | pass | `scripts/four_state.py` (Icarus, RTL) |
| Equivalence, RTL match, gate-level bench | proved, 24 runs | pass (run 013) | `signoff` equiv, rtl, gatesim |
| Crossings and structure | every crossing listed | pass (run 013) | `signoff` crossings, structure |
| Constraints of the placed design | every mode | pass (run 015) | `signoff run --early`, `make ci-flow` |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30 and 17 of 20 | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | pass | `make test` |
| Buffer protocol | no error | pass (two Murphi models, under 20 s each) | `make model` |

## Closed and open

Closed:
- Specification, interface document, review table and integration notes.
- RTL of every unit in the plan, frozen at commit dc27530.
- The self-checking testbench, the Python reference model and the Murphi
  models. All twelve bench runs pass on the RTL, and on the synthesized
  and final netlists of run 013 in `signoff` gatesim (the capture-mode and
  shaper-step checks added since have run on the RTL only).
- Mutants: 26 of 30 over all modules and 17 of 20 in the control logic,
  both at or over their bars.
- Scan: eight chains by clock domain, stitched by location, every clock
  gate on `scan_en`.
- Placement by region: every unit in its band, channel or the spine
  (`flow/global_place_units.tcl`, run 014).
- Every flow stage from synthesis to a routed database, a GDS with seal
  ring and fill, and the hand-off views, rebuilt by `make` (run 013; run
  015 reached the last detailed-route pass).

Open:
- Routing: the global route stalls at about 2,800 overflow once the clock
  tree is in (runs 014 and 015). It lies at the mouth of channel T, where
  the ways' buses meet the spine beside the clock root at the die centre,
  and in the east pad ring. The project's own global-route stage keeps the
  overflow, against the rule of routing in detail only without overflow,
  and detailed routing runs five passes (`flow/route.mk`,
  `flow/detail_route.mk`).
- Run 015's route stage was stopped in its antenna round, so its layout
  has no GDS, DRC, LVS or sign-off run yet. The ECO stage has never run.
- Timing: 5,663 setup endpoints fail after the tree stage, among them
  2,928 recovery checks of the reset trees from the die centre and six
  scan inputs of chain heads that the crossing bound cannot allow.
- Clock tree: insertion and skew miss 3.5 ns and 0.6 ns at the slow and
  typical corners.
- Utilization of the final layout is measured only on run 013 (64.4%).
- DRC and LVS have not finished on any sealed GDS, and no whole
  `signoff run` with `--record` has been made, so `runs/signoff.csv` does
  not exist yet.
- SRAM enables are measured on the RTL only, and the power ratios rest on
  RTL activity, so both are estimates for the netlist.

Every item stands in `signoff/pending` with its figure.

The design has a single level, so flat timing is the sign-off timing itself.

## RTL freeze

The RTL is frozen at commit dc27530 (runs 010 to 015 are built from it).
After the freeze an RTL change needs a reason from a report, a review
finding or a failing test, and is recorded in `runs/`.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage`, the flow
through placement with its netlist, constraint, macro and supply checks,
the floorplan check and `signoff run --early` on the placed database.

The flow stages are `make synth`, `floorplan`, `place`, `cts`, `grt`,
`route`, `eco` and `finish`, all in the flow variant `main`. Every stage
reruns when the content of its inputs changes, and `build/` holds every
result and is not committed. `make ECO=0 ...` passes the routed database on
without the ECO stage's repair, as for the sign-off run of run 015. `make gds` adds the seal ring and fill,
`make handoff` writes the hand-off views (GDS, LEF, Liberty, netlist, SPEF,
SDC), `make signoff` runs every check of the sign-off command, `make checks`
runs the project's own checks of the final layout and `make self-test`
runs each of them on a bad input, where it must fail. `make model` runs the
Murphi models and `make picture` draws the layout picture.

The project needs these tools, as installed on the build machine: the
`signoff` command, OpenROAD with OpenROAD-flow-scripts, Yosys with its
read_slang front end, Verilator, Icarus Verilog, KLayout, the IHP SG13G2
PDK, Python 3, and rumur (Debian package) for `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbench at the pins, and the benches of the own checks |
| `model/` | Python reference model and the Murphi models |
| `tests/` | Case files and bad inputs for the own checks, cell models for the project's own simulations |
| `constraints/` | SDC of each mode |
| `flow/` | Flow settings and Tcl library, scan, clock trunks, ECO, seal ring and fill, views |
| `scripts/` | Floorplan check and the own checks of the final layout |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification and notes |
| `runs/` | Run table and run records |
