# Kellyite-KPN

Kellyite-KPN is the per-pixel kernel-prediction filter of a video NPU. It
filters the 10-bit luma of one 4K120 display pipe, in stripes up to 960
pixels wide, with a normalized 5x5 kernel that four generator tiles predict
for every output pixel from four INT8 features. It is built in ASAP7 for
1.188 GHz: four copies of the generator tile `kpn_gen`, the application
partition `kpn_app` and the top `kpn_top` with four kernel banks, 12 SRAMs
in all.

![kpn_top routed](doc/images/kpn_top_final.png)

The picture is the routed top (`make final-top`, drawn by
`flow/pnr/image.py`): the four tiles in the corners, the banks beside them,
the application in the middle and the M7 power straps outside the reserved
bands.

## Status

The RTL, the testbench and the flow to GDS are complete at full size, and
the RTL is frozen at commit `75f6467`. The partitions were built by the
scripts of commit `3ad22ef` (runs/010), whose stage keys the present scripts
leave unchanged, and pass sign-off on the frozen RTL (SIGNOFF PASS, 27
checks each). The top was built from the frozen RTL by the scripts of
commit `5f70a5a` (runs/012): routed with no violation, taken through its
hold stage and a final patch, and signed off in full. It passes with 29
checks, DRC and LVS of the merged GDS among them, and `signoff/pending` is
empty. Flat timing across the hierarchy (`make check-flat`) passes in both
modes at SS and FF.

The head's scripts rebuild that top exactly (the same DEF and netlist, runs/014). A patch that pulled the east
strip's clock branch within a spare's reach was tried and withdrawn
(runs/014): it passed the spare check but failed sign-off on the branch's
port skew. Each level's sessions run at the thread counts of the recorded
builds (kpn_gen 4 and 5 for detailed routing, kpn_app 4, kpn_top 6), unless
`NUM_THREADS` or `ROUTE_THREADS` is given.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 841.7 ps, WNS >= 0 | sign-off: kpn_app +5.4 ps, kpn_gen +13.5 ps, kpn_top +35.2 ps; flat +13.6 ps | runs/010, runs/012 |
| Hold at FF | >= 0 | sign-off: kpn_app +7.0 ps, kpn_gen +7.4 ps, kpn_top +5.0 ps; flat +5.0 ps | runs/010, runs/012 |
| Throughput | 1 pixel per clock within a row (goal 800 a kilo-clock or more) | 1000 pixels a kilo-clock | bench `workload` |
| Latency | at most 10 clocks | 9 clocks on every pixel of every run | bench |
| Cells | about 126,000 placed, tile 24,000, application 20,000, top 10,000 | routed: tile 41,612, application 25,281, top 13,329; about 205,000 in all | runs/010, runs/012 |
| Outlines | derived | tile 155.95 x 97.20 um, application 64.37 x 205.20 um | runs/010 |
| SLVT share | at most 28% a level | kpn_gen 13.0%, kpn_app 5.5%, kpn_top 7.7% (final databases) | `make check-slvt` |
| Partition utilization | 52% +/- 2 routed | kpn_app 52.45%, kpn_gen 50.57% | runs/010 |
| Channels | at most 12 um | 10.82 um | runs/007 |
| Top aspect | about 2:1 | 469.15 x 221.40 um (2.12) | runs/012 |
| M7 reservation | a third of the tracks | 33.4% of the die width, over tile interiors only | `make check-place-top` |
| Static IR drop | 3% a rail (2.0% top, 1.0% partitions) | fed at the top's strap crossings: kpn_app 0.51%, kpn_gen 0.85% (VSS), kpn_top 1.87% VDD, 1.93% VSS | runs/010, runs/012 |
| Power | | kpn_app 33.6 mW, kpn_gen 26.6 mW, whole top 185.5 mW at TT on the workload | runs/010, runs/012 |
| Slot path | one clock | flat: +129.0 ps setup at SS, +85.9 ps hold at FF | runs/012 |
| Coverage | 90% of lines and branches | 100% at every level, two exclusions with reasons | `make test` |
| Spare cells | 2% of cell area, 30 um | kpn_gen 2.46%, 14.0 um; kpn_app 2.28%, 12.8 um; kpn_top 3.60%, but 25 cells up to 61.6 um away: FAIL (final databases) | `make check-spares` |
| Sign-off | SIGNOFF PASS at every level | kpn_app PASS; kpn_gen PASS; kpn_top PASS | runs/010, runs/012 |

`MULTIPLIERS` is 25. At 20 the tile is still 31% over its estimate, misses
the period at synthesis, and gives up one pixel per clock (runs/001).

### RTL freeze

The RTL of commit `75f6467` is frozen. Its last changes registered the
stream flags of the luma and feature inputs, for the setup misses of
runs/011 (-161.5 ps at SS from `s_axis_luma_tvalid`, -35.8 ps from
`s_axis_feat_tlast`). Any later change needs a reason from a report, a
review or a failing test, and its own record in `runs/`.

## Open items

- `make check-spares-top` fails on the top: the east strip's clock tap,
  trunk buffer and 22-cell delay chain stand up to 61.6 um from the nearest
  spare (25 cells beyond 30 um, with one wire buffer). The branch serves a
  single spare flop, g49. Pulled to 22 um of it after routing (runs/014),
  the branch clocked that flop 51 ps early (port skew limit 42 ps), and the
  wire buffer could not move without a slew miss (425 ps). The fix needs the
  chain fitted again after the move, or the flop hung on the bank 1
  registers' leaf in the tree stage.
- `make signoff` ran from a clean clone in one go (runs/014), in 5 h 51 min:
  both partitions came out with the same databases as their records and
  pass sign-off; the top, built with the withdrawn pull, failed sign-off on
  the spare flop's port skew and the wire buffer's slew, so the run stopped
  before the project's checks. It has not run on the head's scripts.
- The metal-only respin: the rounding was made, routed and timed on a copy
  of the application, with an empty XOR below M1 (runs/013); the sticky bit
  is made in the netlist only. Neither revision has a full sign-off or a
  gate-level simulation.
- The top's hold stage restarts its router in the same session on DRT-1231,
  and in runs/014 the restart did not converge (247 violations). A restart
  in a fresh session is not written.
- The top's VSS drop of 1.93% comes from one M1 rail along the lower edge of
  bank 1's halo, fed from its west end only (runs/014). The grid is
  unchanged.
- The throughput run at 20 multipliers: the testbench may not override the
  parameter.
- Seven surviving mutants over the three levels, within the bars, each with
  its reason in [runs/index.rst](runs/index.rst).
- The design is about 60% over the specification's estimate of 126,000
  placed cells, mostly in the generator tile's projection and softmax
  (runs/001). Every level is within its locked cell bar.
- The top's global stage sizes up drivers of nets across the application
  that only the hold stage's buffer chains can mend (130 drivers, some to
  BUFx24). The chains belong in the global stage, ahead of routing.

## Using the repository

You need the tools of the machine image: Yosys with `read_slang`, OpenROAD
and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), and
the project's sign-off command `signoff`, which judges every level.

| Command | What it does |
|---|---|
| `make test` | the test command of CI: sign-off's lock, design, bench, coverage and mutant checks of every level, placement of `kpn_gen` with its floorplan and scan check, and `signoff run --early` on every level (about 25 minutes on 15 cores) |
| `make synth` | synthesis of every level |
| `make place` | floorplan, power grid, scan and placement of every level |
| `make final-gen`, `final-app`, `final-top` | a level to GDS |
| `make signoff` | every level to GDS, sign-off of each and the project's own checks |
| `make check-xprop`, `check-scan`, `check-slvt`, `check-spares`, `check-timing` | the project's own checks; each has a `-bad` case that must fail |
| `make respin-app`, `check-respin-xor-app`, `check-respin-xor-bad` | the rounding respin of the routed application and its XOR below M1 (runs/013) |

`build/` holds every generated file. Stages rebuild when the content of
their inputs changes.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, constraints |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | behavioural models of the fakeram macros |
| `model/` | bit-exact Python reference model and vector generator |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC of every level and mode |
| `flow/` | Yosys and OpenROAD scripts and make rules |
| `checks/` | four-state reset, scan shift, SLVT, spare-cell, flat timing and clock-tree checks |
| `signoff/` | sign-off configurations, with the locked limits |
| `designs/` | design descriptions for sign-off |
| `runs/` | table and records of the runs |
| `tests/` | unit tests and test inputs |
