# Rankweil-IME

Rankweil-IME is the integer motion-search engine of a low-power AV1 encoder.
For every 16x16 block of a 64x64 superblock it scores nine predictors, refines
the best with four-point diamond steps and sends the vector, its SAD and the
block index to mode decision. It is one flat ASAP7 block with seven SRAMs,
taken from SystemVerilog RTL through our own Yosys and OpenROAD Tcl flow,
aimed at 1.0 GHz at the slow corner.

![Placed block](runs/place-6559d97/layout.png)

The picture is the placed block: the four reference banks stand along the
north edge as two facing pairs, the current buffer at the west end and the
line buffer at the east end.

The design is not signed off yet. The flow currently ends at global
placement. Each lane takes two block rows a cycle (`ROWS_PER_CYCLE` 2, 32,843 cells at
synthesis). One row a cycle gives 23,708 cells but cannot meet the 240-cycle
average, as the design review shows. The table shows where each target stands, from run `place-6559d97` at
commit `6559d97` (records in `runs/`).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock, setup at SS with 5% OCV | 1.0 GHz, slack >= 0 | -16.6 ps placed, ideal clocks | place-6559d97 |
| Hold at FF | slack >= 0 | -8.5 ps placed, before the clock tree | place-6559d97 |
| Throughput on the sustained workload | <= 240 cycles a block | 135.47 | bench, 6559d97 |
| Step loop | 9 cycles | 9 (netlist) and the RTL assertion | place-6559d97 |
| Loop stage balance | spread <= 150 ps | 211 ps, missed (reset net, see the record) | place-6559d97 |
| Datapath register fan-out | <= 24 sinks after route | 24 at placement, route not run | place-6559d97 |
| Outline | 54% starting utilization, 1.5:1 | 54.04%, 194.02 x 129.33 um core | place-6559d97 |
| SLVT share | <= 28% of cells | 0% | place-6559d97 |
| Static IR drop | <= 2% a rail | 0.52% VDD, 0.88% VSS, estimate at placement | place-457c127 |
| Size | about 50,000 placed cells | 33,205 placed, 32,843 at synthesis | place-6559d97 |
| Scan | full scan, 16 chains | 16 chains of 386 to 387 flops, all shift intact | place-6559d97 |
| Bench, coverage, mutants | pass | pass, 3 survivors listed by the command | bench, 6559d97 |
| Sign-off | SIGNOFF PASS | not run past `--early` (PARTIAL) | place-6559d97 |

## Running it

You need these tools on the path: `signoff` (the project's sign-off command,
which judges every result), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog and KLayout, and `FLOW_HOME` pointing at the OpenROAD flow
scripts that hold the ASAP7 platform. `make` and Python 3 come from Debian.

The test command, which CI runs through `.ci/run`, is:

```sh
make ci
```

It runs the bench, coverage and mutants through `signoff run --only`, then the
flow through global placement with its gate on constraints, macros and
supplies, the floorplan check, and `signoff run --early` on the placed
database.

| Target | What it does |
|---|---|
| `make synth` ... `make place` | one flow stage each, with a checkpoint under `build/ime/` |
| `make synth_rows1` | cell count at one block row a cycle |
| `make check_place`, `make check_floorplan` | the placed-design gate and the floorplan and scan targets |
| `make own_checks_place` | the project's own checks on the placed database |
| `make ci` | the CI run |

`build/` may be a link to a kept folder. A stage reruns only when the content
of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module a file |
| `tb/`, `model/`, `tests/` | the bench, the reference model, the case generator and its cases |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own |
| `flow/` | one Tcl script a stage and the settings |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the specification, interface, physical design, verification and design review |
| `runs/` | the run table, run records, report excerpts and layout pictures |
