# Rankweil-IME

Rankweil-IME is the integer motion-search engine of a low-power AV1 encoder.
For every 16x16 block of a 64x64 superblock it scores nine predictors, refines
the best with four-point diamond steps and sends the vector, its SAD and the
block index to mode decision. It is one flat ASAP7 block with seven SRAMs,
taken from SystemVerilog RTL through our own Yosys and OpenROAD Tcl flow,
aimed at 1.0 GHz at the slow corner.

![Routed block](runs/signoff-1cbd1d2.png)

The picture is the routed block with its fill (cells grey, macros blue, pins red): the four reference banks stand along the
north edge as two facing pairs, the current buffer at the west end and the
line buffer at the east end.

The design is not signed off. The RTL is frozen (see the specification) and
the whole flow has run once to GDS and to a sign-off verdict of SIGNOFF FAIL,
with one failing check of the command, `rtl`, and two of the project's own
scripts open. Every miss stands in `signoff/pending`. Each lane takes two block
rows a cycle (`ROWS_PER_CYCLE` 2, 32,843 cells at synthesis in run
place-6559d97); one row a cycle gives 23,708 cells but cannot meet the
240-cycle average, as the design review shows.

The table gives run `signoff-1cbd1d2` (RTL of commit `1cbd1d2`, sign-off
command run on its routed database; records in `runs/`) unless it names
another run.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C with 5% OCV | 1.0 GHz, slack >= 0 | +9.4 ps (func), +5,684 ps (shift) | met |
| Hold at FF and every corner | slack >= 0 | +3.5 ps | met |
| Port budgets, derates, uncertainty | as specified | sdc, constrained, clocks pass | met |
| Port registers near the mean arrival | within 50 ps | 45.1 ps | met |
| Clock-pin slew at TT | <= 60 ps | 46.0 ps | met |
| Routing | no violation, signals M1 to M7 | 0 router violations, no wire above M7 | met |
| DRC and LVS | clean | 0 violations, LVS pass | met |
| Static IR drop | <= 2% a rail | 0.75% (5.3 mV), 58.7 mW | met (SRAM power from the specification) |
| SLVT share | <= 28% of cells | 0.02% (8 cells) | met |
| Throughput on the sustained workload | <= 240 cycles a block | 135.47 | met |
| Step loop | 9 cycles | 9 (netlist and RTL assertion) | met |
| Loop stage balance | spread <= 150 ps | 211.2 ps at placement (place-6559d97), not measured after route | open |
| Datapath register fan-out | <= 24 sinks after route | 25 (`header_row_start`) | open |
| Outline | 54% starting utilization, 1.5:1 | 54.06%, die 198.342 x 133.650 um | met, frozen |
| Size | about 50,000 placed cells | 39,615 placed, 32,923 at synthesis | below the estimate |
| Scan | full scan, 16 chains | 16 chains, 6,184 scan flops | met |
| Bench, coverage, mutants, gate simulation | pass | pass, 99.8% lines, 99.1% branches, 29 of 30 and 19 of 20 mutants | met |
| Equivalence to synthesis | pass | pass | met |
| RTL against the final netlist | pass | 656 registers differ by name pairing | open |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL (rtl) | open |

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
| `make cts`, `make groute`, `make droute`, `make fill`, `make gds` | the back-end stages |
| `make check_place`, `make check_floorplan` | the placed-design gate and the floorplan and scan targets |
| `make own_checks`, `make own_checks_place` | the project's own checks on the final or the placed database |
| `make handoff` | GDS, abstract LEF, Liberty, netlists, SPEF and SDC under `build/ime/handoff/` |
| `make signoff` | everything from an empty `build/` to GDS, the sign-off command and the own checks |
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
