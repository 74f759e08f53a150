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

![Placed layout (run 007)](doc/images/layout.png)

The documents are in `doc/`: the specification with its floorplan and
clocking (`specification.rst`), the interface seen at the pins and registers
(`interface.rst`), the buffer protocol and its model checks
(`buffer_protocol.rst`), the review table (`design_review.rst`) and the
integration notes (`integration.rst`). Run records are in `runs/`.

## Status

The design is not signed off. The RTL, the testbench, the constraints of the
three modes and the flow through legalized placement are complete. A first
stock clock tree misses the insertion and skew targets and the first global
route did not converge (run 008). Routing, GDS, the hand-off views and the
full `signoff run` have not been run yet, and the RTL is not frozen. Every open item of
the sign-off command is listed in `signoff/pending`.

The targets are given against the measured results in the following table.
All figures come from commit bcab753 unless a run says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Line rate, full load | at least 99% | 100.0% | `+test=workload`, `signoff run --only bench` |
| Cut-through, last ComId bit to first preamble dibit | at most 26 core cycles | 19 | `+test=cut_through`, all phases tried |
| Setup at 115 MHz, slow corner | WNS at least 0 | +0.218 ns after placement, ideal clocks | run 007 (placement only, not sign-off) |
| Hold | at least 0 | +0.03 ns after the stock tree and repair, placement parasitics | run 008, not sign-off |
| Core utilization of the free area | 52% | 52.9% | run 007, `scripts/check_floorplan.py` |
| Instances | about 32,000 planned | 62,785 cells at one MD queue | run 006 (trial synthesis) |
| Core clock insertion and skew | 3.5 ns, 0.6 ns | up to 5.61 ns, 4.18 ns with the stock tree | run 008, open (scripted trunk not built) |
| Static IR drop per rail | 1.6% at full-load power | not measured | open |
| Idle and partial-load power | 15% and 30% of full load | not measured | open |
| Flops behind clock gates | at least 95% | not measured | open |
| SRAM enabled only with an access | all three workloads | not measured | open |
| Constraints of every mode | early sign-off | pass | `make early`, run 007 |
| Buffer protocol | no error | pass (two Murphi models, under 20 s each) | `make model` |
| Mutants | 26 of 30 and 14 of 20 | 23 of 30 and 17 of 20 | `make test` at commit 4f87e36, first bar open |
| Coverage | 90% of lines and branches | pass | `make test` |

## Closed and open

Closed:
- Specification, interface document, review table and integration notes.
- RTL of every unit in the plan, with `MSG_QUEUES` = 1 set from trial
  synthesis (run 006).
- The self-checking testbench and the Python reference model. All twelve
  runs pass on the RTL in about 40 s.
- The Murphi models of the buffer protocol and the link pipeline.
- Constraints for the `func`, `shift` and `bist` modes, which pass the early
  sign-off on the placed database.
- The flow through legalized placement, within the setup target at the slow
  corner with placement parasitics.

Open:
- Mutants over all modules are below their bar (23 of 30 against 26); the control-logic bar is met.
- Scan insertion and stitching. The leaf clock gates are `sg13g2_lgcp_1`,
  which has no test enable, so they must be changed to `sg13g2_slgcp_1` with
  the scan enable before chains can shift.
- Clock trees, routing, ECO stage, GDS with seal ring and fill, and the
  hand-off views (LEF, Liberty, netlist, SPEF, SDC).
- The project's own scripts on the final layout: scan shift simulation,
  four-state simulation, clock insertion and skew, power ratios, gated-flop
  share, SRAM enables, TopMetal2 spacing, BIST on the final netlist.
- The full `signoff run` in every mode and corner.

The design has a single level, so flat timing is the sign-off timing itself.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage`, the flow
through placement with its netlist, constraint, macro and supply checks,
the floorplan check and `signoff run --early` on the placed database. Other
targets are `make model` (the Murphi models, outside CI), `make place`,
`make picture` and `make signoff` (every check of the command, once a final
layout exists). Every stage reruns when the content of its inputs changes.
`build/` holds every result and is not committed.

The project needs these tools, as installed on the build machine: the
`signoff` command, OpenROAD with OpenROAD-flow-scripts, Yosys with its
read_slang front end, Verilator, Icarus Verilog, KLayout, the IHP SG13G2
PDK, Python 3, and rumur (Debian package) for `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Testbench at the pins |
| `model/` | Python reference model and the Murphi models |
| `tests/` | Case files written by the reference model, cell models for the project's own simulations |
| `constraints/` | SDC of each mode |
| `flow/` | Flow settings and Tcl library |
| `scripts/` | Floorplan check |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification and notes |
| `runs/` | Run table and run records |
