# Kellyite-KPN

Kellyite-KPN is the per-pixel kernel-prediction filter of a video NPU. It
filters the 10-bit luma of one 4K120 display pipe, in stripes up to 960
pixels wide, with a normalized 5x5 kernel that four generator tiles predict
for every output pixel from four INT8 features. It is built in ASAP7 for
1.188 GHz: four copies of the generator tile `kpn_gen`, the application
partition `kpn_app` and the top `kpn_top` with four kernel banks, 12 SRAMs
in all.

![kpn_top after placement](doc/images/kpn_top_place.png)

The picture is the placed top (`make image-top`, from `flow/pnr/image.py`):
the four tiles in the corners, the banks beside them, the application in
the middle and the M7 power straps outside the reserved bands.

## Status

The RTL, the testbench and the flow through placement are complete at full
size, and the partitions have their first clock trees. Nothing is routed or
signed off yet, and the RTL is not frozen. All
figures below come from commit `67bd977` and the runs named in
[runs/index.rst](runs/index.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 841.7 ps, WNS >= 0 | placed WNS / TNS: kpn_gen -5.3 / -19.3 ps, kpn_app +14.4 / 0 ps, kpn_top -11.1 / -214.1 ps (ideal clocks, no tree) | place |
| Hold at FF | >= 0 | after the clock tree, estimated wires: kpn_gen +1.0 ps, kpn_app -2.8 ps; top not run | runs/005 |
| Throughput | 1 pixel per clock within a row (goal 800 a kilo-clock or more) | 1000 pixels a kilo-clock | bench `workload` |
| Latency | at most 10 clocks | 9 clocks on every pixel of every run | bench |
| Cells | about 126,000 placed, tile 24,000, application 20,000, top 10,000 | 188,700 placed with spares: tile 39,856, application 21,526, top 7,760 (synthesized 36,557, 20,214 and 6,084) | place |
| SLVT share | at most 28% a level | kpn_gen 11.3%, kpn_app 3.4%, kpn_top 2.3% | `make check-slvt` |
| Partition utilization | 52% +/- 2 routed | placed 48.7% and 50.0%, predicted routed 51.9% and 52.0% | place |
| Channels | at most 12 um | 10.8 um | `make check-place-top` |
| Top aspect | about 2:1 | 471.31 x 221.40 um (2.13) | `make check-place-top` |
| M7 reservation | a third of the tracks | 33.4% of the die width, over tile interiors only | `make check-place-top` |
| Static IR drop | 3% a rail (2.0% top, 1.0% partitions) | not run | |
| Spare cells | 2% of cell area, 30 um | kpn_gen 2.56%, 12.8 um; kpn_app 2.53%, 14.4 um; kpn_top 7.16%, 23.6 um (placed) | `make check-spares` |
| Sign-off | SIGNOFF PASS at every level | not run (bench, design and early checks pass) | |

`MULTIPLIERS` is 25. At 20 the tile is still 31% over its estimate, misses
the period at synthesis, and gives up one pixel per clock (runs/001).

## Open items

- Clock trees, routing, GDS, IR drop and the full sign-off runs of every
  level.
- The metal-only respin and its XOR.
- The throughput run at 20 multipliers: the testbench may not override the
  parameter.
- Seven surviving mutants over the three levels, within the bars, of which
  three are not analysed yet ([runs/index.rst](runs/index.rst)).
- The design is about 50% over the specification's estimate of 126,000
  placed cells, mostly in the generator tile's projection and softmax
  (runs/001). Every level is within its locked cell bar.

## Using the repository

You need the tools of the machine image: Yosys with `read_slang`, OpenROAD
and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, the
ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), and
the project's sign-off command `signoff`, which judges every level.

| Command | What it does |
|---|---|
| `make test` | the test command of CI: sign-off's lock, design, bench and mutant checks of every level, placement of `kpn_gen` with its floorplan and scan check, and `signoff run --early` on every level (about 15 minutes on 15 cores) |
| `make synth` | synthesis of every level |
| `make place` | floorplan, power grid, scan and placement of every level |
| `make check-xprop`, `check-scan`, `check-slvt`, `check-spares` | the project's own checks |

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
| `checks/` | four-state reset, scan shift and SLVT checks |
| `signoff/` | sign-off configurations, with the locked limits |
| `designs/` | design descriptions for sign-off |
| `runs/` | table and records of the runs |
| `tests/` | unit tests and test inputs |
