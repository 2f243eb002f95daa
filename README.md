# Rankweil-IME

Rankweil-IME is the integer motion-search engine of a low-power AV1 encoder.
For every 16x16 block of a 64x64 superblock it scores nine predictors, refines
the best with four-point diamond steps and sends the vector, its SAD and the
block index to mode decision. It is one flat ASAP7 block with seven SRAMs,
taken from SystemVerilog RTL through our own Yosys and OpenROAD Tcl flow,
aimed at 1.0 GHz at the slow corner, with a second grade at 1.25 GHz and a
metal-only ECO of both grades that adds a step limit.

![Routed block](runs/record-c5df4c6-1000.png)

The picture is the routed 1.0 GHz block of release 1.7 (cells grey, macros
blue, pins red): the four reference banks stand along the north edge as two
facing pairs, the current buffer at the west end and the line buffer at the
east end.

Release 1.7 is the current design. It keeps release 1.6's RTL and changes
synthesis, which now puts the reset last in front of every register that it
decides, and the 1.0 GHz clock tree, whose leaves are now BUFx4f. Both
grades are laid out again on the frozen outline, and the step limit ECO runs
on the new databases.

All four configurations are signed off, each with SIGNOFF PASS: the 1.0 GHz
grade (`record-c5df4c6-1000`), the 1.25 GHz grade (`record-5b1051d-1250`),
and the step limit ECO of each (`record-276c3c6-1000`,
`record-b5a9da8-1250`), with every own check passing on all four and the
hand-off checks on the grades and the 1.0 GHz ECO. The release runs of the
two grades and of the 1.0 GHz ECO (`signoff run ... --release`) gave SIGNOFF
PASS with 29, 29 and 30 checks passed.

The record build `record-c5df4c6-1000` is `make signoff` in a fresh clone of
commit `c5df4c6` with an empty `build/`, on 8 threads; the checkout moved to
`3425d9f` during its sign-off, which changed only the ECO's scripts and
documents. Its verdict was SIGNOFF FAIL with 28 checks passed, `record`
failing because power and wire length moved past the recorded figures, and
`signoff run signoff/ime.toml --record` on the same build then gave SIGNOFF
PASS with 28 checks passed and wrote the new figures. The record build
`record-5b1051d-1250` is `make signoff GRADE=1250` in a fresh clone of
commit `5b1051d` with an empty `build/`, on 8 threads, beside the first; it
gave SIGNOFF PASS with 29 checks passed, `record` among them with 16 of 16
items, and `signoff run signoff/ime_1250.toml --record` wrote its figures.
The grades' inputs at the current commit are those of these builds, apart
from the 1.0 GHz leaf setting, which the 1.25 GHz grade does not use.
The step limit ECO on the 1.0 GHz record database, `record-276c3c6-1000`,
is `make signoff_grade ECO=step_limit` in the same clone with the ECO script
of commit `276c3c6`, which later commits leave unchanged for this grade; it
gave 29 checks passed with `record` failing for want of a recorded row, and
`signoff run signoff/ime_step_limit.toml --record` then gave SIGNOFF PASS
with 29 checks passed. The 1.25 GHz ECO, `record-b5a9da8-1250`, is the same
target in its clone with the scripts of commit `b5a9da8`, and gave SIGNOFF
PASS with 30 checks passed, `record` among them. The SRAM power and timing come from the kit's typical-only
fakeram views and the specification's power figures, so IR drop and power
are estimates.

| Target | Specification | 1.0 GHz (`record-c5df4c6-1000`) | 1.25 GHz (`record-5b1051d-1250`) | Status |
|---|---|---|---|---|
| Setup at SS with 5% OCV, func | slack >= 0 at 1.0 ns (0.8 ns) | +40.2 ps (`ref_data[92]` to a port flop) | +1.8 ps (reset synchronizer to `cur_ready`) | met |
| Setup at SS, shift at 10 ns | slack >= 0 | +5,249 ps (`scan_en` to a clock gate) | +5,291 ps | met |
| Hold at FF and every corner, both modes | slack >= 0 | +4.0 ps | +4.1 ps | met |
| Port registers near the mean arrival | sign-off: 50 ps (40 ps) | 24.6 ps | 36.0 ps | met |
| Register skew at SS (1.1; flow's clock report after detailed route) | <= 70 ps | 47.7 ps | 60.3 ps | met |
| Clock-pin slew at TT | <= 60 ps | 38.3 ps | 39.8 ps | met |
| Hold buffers (1.1) | <= 2,000 | 1,406 | 1,998 | met |
| Standard-cell power at the workload (`scripts/cell_power.py`) | 1.0 GHz: 1.2's 12.70 mW plus the spares' leakage; 1.25 GHz: <= 16.5 mW, leakage apart | 11.4974 mW | 15.9902 mW, 15.94 leakage apart | met |
| Spare cells (1.2) | a whole group within 30 um of every cell; 1% to 3% of cell area | 31 groups, 20.8 um, 1.31% | 31 groups, 20.8 um, 1.27% | met |
| Decap (1.2) | a decap within 5 um of every clock buffer and gate | 1,439 of 1,439, 30.0% of the whitespace | 1,545 of 1,545, 30.0% | met |
| Routing | no violation, signals M1 to M7 | 0 violations, no wire above M7 | same | met |
| DRC and LVS | clean | 0 violations, LVS pass | same | met |
| Static IR drop | <= 2% a rail | 0.74% (5.2 mV), 57.4 mW | 0.92% (6.5 mV), 73.2 mW | met (estimate) |
| SLVT share | <= 28% of cells | 0.0% | 0.2% | met |
| Throughput on the sustained workload | <= 240 cycles a block | 135.50 | 135.50 | met |
| Step loop | 9 cycles | 9 | 9 | met |
| Loop stage balance | spread <= 150 ps | 55.8 ps | 74.5 ps | met |
| Datapath register fan-out | <= 24 sinks after route | 23 | 23 | met |
| Outline | die 198.342 x 133.650 um, frozen | 26,508 um2, 54.14% starting utilization | same | met |
| Size | at most 80,000 placed cells | 36,057 functional, 558 spare, 15,913 decap, 4,155 tap cells; 32,826 standard cells at synthesis | 36,877 functional, 558 spare, 15,933 decap, 4,155 tap cells; same netlist | met |
| Scan | full scan, 16 chains | 16 chains, four of 387 and twelve of 388, 6,204 scan flops, all shift (`scan_shift`) | same | met |
| Bench, coverage, mutants, gate simulation, equivalence | pass | pass; 99.77% lines, 99.12% branches, 29 of 30 and 19 of 20 mutants | same | met |
| Alignment after resets (`realign3`, `realign4`, `narrow`, `narrow_resets`, `reference_stops`, `current_stops`) | pass | pass, under `coverage` and `mutants` | same | met |
| Four-state reset simulation (`reset_x`, `reset_x_netlist`) | no control output unknown after reset | pass on the RTL and the final netlist | same | met |
| Own checks and hand-off checks | pass | the ten own checks, floorplan, views, hand-off SDC at slow and fast | same | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed | met |

Sign-off counts 45.9 mW of the 57.4 mW for the SRAMs: 19.9 mW from the kit's
typical Liberty views at the workload's activity, plus the specification's
4 mW for each 256 x 128 SRAM and 2 mW for the 256 x 64, which the sign-off
command adds to each instance. The two cover the same memories, so the SRAM
share is larger than either alone and stays an estimate. The standard cells
take the other 11.5 mW. The decap cells have no Liberty view, and sign-off
counts them with zero power.

The RTL is frozen, and the specification lists the changes made after freeze
with their reasons. Each lane takes two block rows a cycle
(`ROWS_PER_CYCLE` 2); one row a cycle gives fewer cells but cannot meet the
240-cycle average, as the design review shows.

## Release 1.7

Release 1.7 keeps release 1.6's RTL, outline, floorplan, limits and targets,
and changes synthesis and the 1.0 GHz clock tree for the two misses that
release 1.6 left. The record is `runs/release-1.7.rst`.

- Reset gates. ABC had folded the synchronous reset of
  `u_ref_cache.written[1][9]` into the register's own feedback, constant
  only in two-valued logic, so `reset_x_netlist` found `ref_ready` and
  `cur_ready` unknown from edge 392. Synthesis now finds every register
  whose next state the reset decides (`flow/reset_gates.py`, 254 of 6,206)
  and puts a kit AND2 with `reset_n`, or an OR2 for a reset value of 1, at
  its data pin, out of the mapper's reach. `reset_x_netlist` passes on
  both grades. Synthesis gives 32,826 standard cells, the gates included.
- Clock tree at 1.0 GHz. The tree builder put a BUFx12 at every level,
  and 1,015 of them drew 4.61 mW. Leaves that drive registers alone and
  load at most 12 fF, and the clock gates' own buffers, are now BUFx4f, and
  a leaf left with its dummy loads alone is removed. Standard-cell power
  fell from 12.9385 to 11.4974 mW, and register skew from 67.7 to 47.7 ps.
  The 1.25 GHz grade keeps BUFx12 leaves.
- Step limit ECO. The new netlist builds the compare with eight steps as an
  AND4 under an inverter, which the ECO now rewires with the bits'
  equalities. A leg of repeaters that the nearest-first walk cannot finish
  takes the shortest chain of spare groups. The command bits are tapped
  beside a copy's driver, because a tap at the far end of a long copy had
  the router lay the whole copy again, longer, and took its loads over the
  slew limit. Each new flop's link out starts with a spare buffer, for hold.

The step limit ECO on the new databases:

| Target of the ECO | Target | 1.0 GHz (`record-276c3c6-1000`) | 1.25 GHz (`record-b5a9da8-1250`) | Status |
|---|---|---|---|---|
| Setup at SS with 5% OCV, func | slack >= 0 | +42.1 ps (the grade's path) | +2.0 ps (a command port flop into the shadow flop `spare_26_2_1`) | met |
| Hold at FF, both modes | slack >= 0 | +4.0 ps | +4.0 ps | met |
| Shift setup at SS | slack >= 0 | +5,251 ps | +5,289 ps | met |
| Slew at SS | <= 0.32 ns | 0.258 ns | 0.285 ns | met |
| Frozen base layers, pins, outline, clock tree, M6 to M9, V5 to V9 | no change but the six flops' clock pins | 0 changes | 0 changes | met |
| Spare cells used | from the spare groups only | 62, 125 nets | 56, 116 nets | met |
| Routing, DRC (sign-off's draw), LVS, equivalence, gate simulation | pass | pass, 6 routing rounds | pass, 7 routing rounds | met |
| Four-state reset simulation of the ECO netlist (`reset_x_netlist`) | no control output unknown after reset | pass | pass | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed | met |

On the 1.0 GHz ECO every own check and the hand-off checks passed,
`eco/hold_moved.tcl` found 538 of the 4,712 endpoints within 20 ps of zero
hold moved by 0.05 ps or more, the ECO's worst hold slack in the project's
session was 4.01 ps, and the workload on the patched RTL took 135.50, 132.65
and 121.48 cycles a block at limits 0, 4 and 2. The picture of its wiring and
spares is `runs/record-276c3c6-1000-eco.png`. The ECO script changed in five
ways for the new netlist and layouts (`runs/release-1.7.rst`, "Step limit
ECO on the new databases"); no ECO script or patch became obsolete.

Open, each with its figure and cause:

- The 1.25 GHz ECO keeps 2.0 ps of setup slack, and its grade 1.8 ps, on
  the reset synchronizer's path to `cur_ready`.
- The hand-off checks of the 1.25 GHz ECO and the release run of that ECO
  had not finished when this was written, and its figures are not in
  `runs/signoff.csv`, which holds release 1.6's rows for it.
- Hold buffers at 1.25 GHz stand at 1,998 against the 1.1 target of 2,000.
- Mutant survivors 7 and 97 stand as before.



## Release 1.6

Release 1.6 changes the RTL after freeze for one fault and keeps the outline,
floorplan, limits and targets of releases 1.2 and 1.3. The record is
`runs/release-1.6.rst`.

- Row starts taken in the first cycle after reset. The ready flop of each
  input port reset high, so every port took the word offered in the first
  cycle after a reset without reading its markers. A row-start word taken
  there was lost by a further reset during the alignment, so repeated resets
  while one sender stopped moved the other streams a row at every second
  reset, past the bounds on which the reading of the 2-bit tags rests, and
  the block then paired rows wrongly. The ready flops now reset low, a port
  reads the markers of the first word as of any other, and the held row
  start with its logic is gone. The new runs `narrow_resets`,
  `reference_stops` and `current_stops` fail on the RTL of release 1.5 and
  pass on this one, as do `realign3` and `realign4`, rewritten for the
  mended behaviour. The interface, section "Reset of the block alone", no
  longer leaves a case uncovered. Synthesis fell from 33,111 to 32,910
  standard cells.
- The locked bench now requires that a word without a row-start marker,
  offered in the first cycle after reset, be taken within three cycles,
  where it required every ready to be high in that cycle.
- The ECO stage after detailed route also repairs the last slew and hold
  misses on the routed block's extraction and then routes the block again.
  The first builds of the new RTL missed sign-off on two clock-gate enables
  at 0.325 ns of slew (1.0 GHz) and on one scan link at -0.3 ps of hold
  (1.25 GHz).
- The step limit ECO takes a command bit in either polarity, rebuilds a bit
  whose every copy runs above M5 from spares beside its gate (bit 18 at
  1.0 GHz), and puts the six flops into chains of two lengths where the
  shortest chains are too few.

The six alignment runs stand as a second bench of the same top in each
grade's sign-off configuration, which `coverage` and `mutants` run; in the
step limit ECO's bench each follows a released run, so every check of the
ECO runs them.

The step limit ECO on the new databases:

| Target of the ECO | Target | 1.0 GHz (`record-741f0d4-1000`) | 1.25 GHz (`record-741f0d4-1250`) | Status |
|---|---|---|---|---|
| Setup at SS with 5% OCV, func | slack >= 0 | +28.6 ps (the grade's path) | +11.4 ps (the grade's path, +13.7 before) | met |
| Hold at FF, both modes | slack >= 0 | +2.8 ps | +4.8 ps | met |
| Shift setup at SS | slack >= 0 | passed (`slack` check) | +5,253 ps | met |
| Slew at SS | <= 0.32 ns | 0.324 ns at the two inputs of the tap of command bit 17 | 0.292 ns | 1.0 GHz missed (open); 1.25 GHz met |
| Frozen base layers, pins, outline, clock tree, M6 to M9, V5 to V9 | no change but the six flops' clock pins | 0 changes | 0 changes | met |
| Spare cells used | from the spare groups only | 57, 117 nets | 55, 109 nets | met |
| Routing, DRC (sign-off's draw), LVS, equivalence, gate simulation | pass | pass, 6 routing rounds | pass, 7 routing rounds | met |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 28 passed, `electrical` failed | SIGNOFF PASS, 29 passed | 1.0 GHz open |

The ECO script changed in three ways for the new netlist and layout: it
takes a command bit in either polarity, rebuilds a bit whose every copy runs
above M5 from spares beside its gate at the command port (bit 18 at
1.0 GHz), and fits the six flops into chains of two lengths, because four
chains of 387 flops now stand beside twelve of 388
(`runs/release-1.6.rst`, "Step limit ECO on the new databases"). On the
1.25 GHz ECO the hand-off checks passed, `eco/hold_moved.tcl` found 354 of
the 4,290 endpoints within 20 ps of zero hold moved by 0.05 ps or more, and
the ECO's worst hold slack in the project's session was 8.32 ps; the
workload on the patched RTL took 135.50, 132.65 and 121.48 cycles a block at
limits 0, 4 and 2. The picture of its wiring and spares is
`runs/record-741f0d4-1250-eco.png`.

Left open by release 1.6, each with its figure and cause; release 1.7 closes
the first four:

- `reset_x_netlist`, the four-state reset simulation of the final netlist,
  fails on both grades, which share the netlist: `ref_ready` and
  `cur_ready` turn unknown at edge 392, and the RTL simulation passes.
  Synthesis built the next state of `u_ref_cache.written[1][9]` during
  reset as an AOI21 of the flop's output and a second AOI21 of it, constant
  in two-valued logic and unknown in four-valued simulation, so that
  register stays unknown through the reset. The counter's RTL did not
  change; the structure is the mapper's choice for the new netlist. In the
  record builds the simulation was stopped after the first failing edges,
  since it would otherwise run to its 100,000-cycle limit.
- Standard-cell power at 1.0 GHz is 12.9385 mW, 0.24 mW over release 1.2's
  bar of 12.70 mW plus the spares' leakage. The tree's 1,000 BUFx12 draw
  4.48 mW, where release 1.5 gave 4.32 mW for the tree's buffers; the
  register skew meanwhile fell from 82.0 to 67.7 ps. No cause in the tree
  builder's choices was traced.
- The step limit ECO on the 1.0 GHz grade is not signed off. With the
  committed script (`741f0d4`, again at `a1ec134`) its sign-off failed on
  slew only: the tap of command bit 17 hangs a spare NAND2, used as an
  inverter, 20 um off the far end of a BUFx3 copy that runs about 110 um
  from the command port to the decoder, where the released loads already
  stand at 0.315 to 0.318 ns, and its two inputs read 0.324 ns against
  0.32. Taking the tap at the copy's driver end (`196ea75`) cured the slew
  but missed setup by 7.4 ps into the shadow flop through a leg of four
  spare inverters, and was taken back, since it also changed the 1.25 GHz
  ECO, which had passed. A tap part way along that copy, or a spare
  buffer at the far end, was not tried for lack of time.
- The record builds are not runs from an empty `build/`: their stages up to
  detailed route came from the first builds of commit `acdb304`, whose
  inputs are the same, and the checkout moved from `7116a72` to `741f0d4`
  while the grades' sign-off ran, which changed only the ECO's scripts, its
  configurations and documents.
- `reference_stops` starts from the state that a first reset leaves, since
  the bench's plan holds six periods, and `current_stops` stops on the old
  RTL at the bench's refill check before the wrong pairing, which only the
  generator's model shows.
- Hold is +2.8 ps at 1.0 GHz.
- Mutant survivors 7 and 97 stand as before.

## Release 1.5

Release 1.5 changes the RTL after freeze for one fault and keeps the outline,
floorplan, flow, limits and targets of releases 1.2 and 1.3. The record is
`runs/release-1.5.rst`.

Its record builds, `record-ad35608-1000` and
`record-ad35608-1250`, are `make signoff SIGNOFF_ARGS=--record` (with
`GRADE=1250` for the second) from fresh clones of commit `ad35608` with an
empty `build/`, beside the locked limits, on 8 threads, side by side. The
sign-off command gave SIGNOFF PASS with 28 checks passed for both grades,
`lock` among them; `record` wrote the figures to `runs/signoff.csv` and so
compared nothing. The closing runs `signoff-6fd93e3-1000` and
`signoff-6fd93e3-1250`, `make signoff` from fresh clones of commit
`6fd93e3` with an empty `build/` on a new machine, gave SIGNOFF PASS with
29 checks passed on each, `record` among them with 16 of 16 items passed against
these, and every own and hand-off check passed. The closing runs
`signoff-a606272-1000` and `-1250`, `make signoff` from fresh clones of the
ECO's recording commit `a606272`, passed the grades again in the same way.
The release runs (`signoff run --release`) were not made in this work.
The open items below say what misses. The SRAM power and timing come from
the kit's typical-only fakeram views and the specification's power figures,
so IR drop and power are estimates.

| Target | Specification | 1.0 GHz (`record-ad35608-1000`) | 1.25 GHz (`record-ad35608-1250`) | Status |
|---|---|---|---|---|
| Setup at SS with 5% OCV, func | slack >= 0 at 1.0 ns (0.8 ns) | +33.0 ps (`ref_row_tag[1]` to a port flop) | +9.6 ps (`ref_data[119]` to a port flop) | met |
| Setup at SS, shift at 10 ns | slack >= 0 | +5,117 ps (`scan_en` to a clock gate) | +5,254 ps | met |
| Hold at FF and every corner, both modes | slack >= 0 | +4.0 ps | +5.6 ps | met |
| Port registers near the mean arrival | sign-off: 50 ps (40 ps) | 46.1 ps | 28.8 ps | met |
| Register skew at SS (1.1; flow's clock report after detailed route) | <= 70 ps | 82.0 ps | 79.6 ps | missed (open) |
| Clock-pin slew at TT | <= 60 ps | 36.7 ps | 35.9 ps | met |
| Hold buffers (1.1) | <= 2,000 | 1,727 | 1,855 | met |
| Standard-cell power at the workload (`scripts/cell_power.py`) | 1.0 GHz: 1.2's 12.70 mW plus the spares' leakage; 1.25 GHz: <= 16.5 mW, leakage apart | 12.7134 mW | 16.1195 mW, 16.07 leakage apart | 1.0 GHz missed by 0.01 mW (open); 1.25 GHz met |
| Spare cells (1.2) | a whole group within 30 um of every cell; 1% to 3% of cell area | 31 groups, 20.8 um, 1.28% | 31 groups, 21.0 um, 1.27% | met |
| Decap (1.2) | a decap within 5 um of every clock buffer and gate | 1,538 of 1,538, 30.0% of the whitespace | 1,570 of 1,570, 30.0% | met |
| Routing | no violation, signals M1 to M7 | 0 violations, no wire above M7 | same | met |
| DRC and LVS | clean | 0 violations, LVS pass | same | met |
| Static IR drop | <= 2% a rail | 0.74% (5.2 mV), 58.6 mW | 0.91% (6.4 mV), 73.3 mW | met (estimate) |
| SLVT share | <= 28% of cells | 0.0% | 0.2% | met |
| Throughput on the sustained workload | <= 240 cycles a block | 135.48 | 135.48 | met |
| Step loop | 9 cycles | 9 | 9 | met |
| Loop stage balance | spread <= 150 ps | 140.7 ps | 102.8 ps | met |
| Datapath register fan-out | <= 24 sinks after route | 21 | 21 | met |
| Outline | die 198.342 x 133.650 um, frozen | 26,508 um2, 54.15% starting utilization | same | met |
| Size | at most 80,000 placed cells | 36,765 functional, 558 spare, 15,895 decap, 4,155 tap cells; 33,111 standard cells at synthesis | 37,031 functional, 558 spare, 16,021 decap, 4,155 tap cells; same netlist | met |
| Scan | full scan, 16 chains | 16 chains of 388 or 389, 6,216 scan flops, all shift (`scan_shift`) | same | met |
| Bench, coverage, mutants, gate simulation, equivalence | pass | pass; 99.78% lines, 99.18% branches, 29 of 30 and 19 of 20 mutants | same | met |
| Alignment after resets (`realign3`, `realign4`, `narrow`) | pass | pass, under `coverage` and `mutants` (see below) | same | met |
| Own checks and hand-off checks | pass | the ten own checks, floorplan, hand-off SDC at slow and fast; views pass on the corrected check (`df24b50`) | the ten own checks, floorplan, views, hand-off SDC | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed; 29 with `record` compared (`signoff-6fd93e3-1000`, `signoff-a606272-1000`) | SIGNOFF PASS, 28 passed; 29 with `record` compared | met |


- Alignment after a reset of the block alone. A reset during an alignment,
  while one sender lagged, lost the other streams' row-start words and moved
  them a row further at each reset, and in a frame one superblock wide the
  current pixels stood two rows ahead. The block then waited for good or
  paired rows four apart. A port now reads a word's markers before it takes
  it and leaves its row start with the sender, the aligner reads the tags
  against the reference stream's, and only the streams furthest behind drop.
  The runs `realign3`, `realign4` and `narrow` end on the bench's watchdog on
  the RTL of release 1.4 and pass on this one. The interface, section "Reset
  of the block alone", gives the bounds on each stream. One case stayed
  uncovered, a row start taken in the first cycle after a reset, which
  release 1.6 closes. Synthesis grew from 32,992 to 33,111 standard cells.
- Mode shift. Case analysis now holds the scan flops' enable pins and
  `test_mode`, not `scan_en`, which is also the clock gates' test enable, so
  every flop behind a gate is timed in the project's own timing sessions
  and in the hand-off SDC of mode shift: 8,907 unconstrained endpoints at
  placement became 0 (run `place-dd8ab6b`), and the hand-off SDC check now
  compares 859 shift-mode port slacks where it compared 25. Shift slack is
  +5,117 ps at 1.0 GHz, on `scan_en` into a clock gate.
- CI runs coverage on the step limit ECO's patched sources as well.
- `check_views` indexes a clock-to-output arc by the whole load on the port's
  net, the pin's own capacitance included, as a timer does.
- The step limit ECO finds its taps by their function in the synthesized
  netlist (`eco/anchors.py`), since the new netlist renamed the cells that
  release 1.4 named.

The bench allows twelve runs and the released cases fill them, so the three
new runs stand as a second bench of the same top in each grade's sign-off
configuration. `coverage` and `mutants` run them, and every run must pass
there; the `bench` check, the gate-level simulations and a release run leave
them out.

Open, each with its figure and cause:

- Register skew at the slow corner is 82.0 ps (1.0 GHz) and 79.6 ps
  (1.25 GHz) after detailed route, against release 1.1's 70 ps. Sign-off's
  own clock checks pass. At 1.0 GHz the latest registers are the ungated
  control registers of the command and current-pixel ports and of the
  current buffer's port (read pointers, counts, `port_valid_q`, the new
  marker flops and the ready flops), which the tree reaches through its west
  leaves; `u_stream_cmd.port_valid_q` stands 46.1 ps after the mean
  (sign-off allows 50). Their leaves were not yet balanced.
- Standard-cell power at 1.0 GHz is 12.7134 mW, 0.0128 mW over release 1.2's
  bar of 12.70 mW plus the spares' leakage. In sign-off's per-instance power
  table of run `signoff-6fd93e3-1000`, the 15 marker flops that the mend adds
  draw 0.0181 mW at the workload, more than the excess; the clock tree's
  buffers draw 4.32 mW and the hold buffers 0.10 mW. Release 1.2's table is not on
  this machine, so no cell-by-cell comparison was made.
- The release runs, `signoff run --release`, of both grades and both ECOs
  were not made.
- In the record build, `check_views` failed at 1.0 GHz on `ref_ready`: the
  model's arc read 9.17 ps short at the load outside alone. OpenSTA indexes
  the arc by the whole net load (`report_dcalc`: 8.107 fF for 5 fF outside),
  and at that load the model is 1.11 ps short, within the check's 1%. The
  check was corrected in `df24b50`, passes on the same build, and fails on
  a model 7 ps off.
- Hold is +4.0 ps at 1.0 GHz and the stage spread 140.7 ps of 150.
- Mutant survivors 7 and 97 stand as before.
- The repeated-reset case that the mend left uncovered (closed in release
  1.6), and the three alignment runs outside the `bench` check, both above.

## Release 1.4

Release 1.4 adds the configuration field `step_limit` (bits 18 to 16 of the
configuration word) to both grades by a metal-only ECO through the spare
cells. A faster encoder preset sends 1 to 7 to end each block's diamond
refinement after at most that many steps; 0, the reset value, keeps eight.
The ECO now runs on the databases of release 1.6 (see above): their RTL,
bench, cases, flow scripts and limits stay as they are, and make rebuilds
them. The ECO's
RTL, model, case generator, new case `step_limit` and bench are the patch
`eco/step_limit.patch`, which `make eco_src` applies to a copy under
`build/step_limit/src/`. One ECO script (`eco/`) runs on either grade's
`final.odb`: it finds the signals that it taps by their function in the
grade's synthesized netlist (`eco/anchors.py`), builds the shadow and header
registers and the compare from spare cells chosen by query, reuses the
released OR4 of the old eight-step test, joins the six new flops to six scan
chains, and routes the touched nets on M2 to M5 with every other net
held. Its sign-off configurations are `signoff/ime_step_limit.toml` and
`signoff/ime_1250_step_limit.toml`, with the grades' limits and a
`[frozen]` table on the grade's database that holds the base layers, pins,
outline, clock tree and the M6 to M9 and V5 to V9 masks. The records are
`runs/release-1.4.rst`, with the rounds that failed on release 1.2's
databases, `runs/release-1.5.rst` for the builds on release 1.5's, and
`runs/release-1.6.rst` for those on release 1.6's.

On the databases of release 1.5 the ECO was signed off as follows. Its
record builds, `record-1b25682-1000` and `record-1b25682-1250`, are `make
signoff_grade ECO=step_limit` (with `GRADE=1250` for the second) on commit
`1b25682` in the folders of the grades' runs `signoff-6fd93e3-1000` and
`-1250`, on 8 threads, side by side, followed by `signoff run --record` on
the same builds: SIGNOFF PASS with 29 checks passed on each. The closing runs
`signoff-a606272-1000` and `signoff-a606272-1250`, `make signoff` (and
`GRADE=1250`) from fresh clones of the recording commit `a606272` with an
empty `build/`, on 8 threads, side by side, built each grade and its ECO and
gave SIGNOFF PASS with 30 checks passed for each ECO, `record` among them
with 16 of 16 items passed; every own and hand-off check of the grades and
ECOs passed, and the ECOs' figures are those of the record.

| Target of the ECO | Target | 1.0 GHz (`record-1b25682-1000`) | 1.25 GHz (`record-1b25682-1250`) | Status |
|---|---|---|---|---|
| Setup at SS with 5% OCV, func | slack >= 0 | +32.4 ps (the grade's path, +33.0 before) | +10.5 ps (the grade's path, +9.6 before) | met |
| Setup into the six new flops (own session, sign-off's SS parasitics, no OCV derate) | slack >= 0 | +51.5 ps | +28.0 ps | met |
| Hold at FF, both modes | slack >= 0 | +4.0 ps | +5.5 ps | met |
| Shift setup at SS | slack >= 0 | +5,116 ps | +5,256 ps | met |
| Slew at SS | <= 0.32 ns | 0.290 ns | 0.281 ns | met |
| Frozen base layers, pins, outline, clock tree, M6 to M9, V5 to V9 | no change but the six flops' clock pins | 0 changes; 0 cells added, removed, resized or moved; 123 nets rerouted | the same; 129 nets rerouted | met |
| Spare cells used | from the spare groups only | 58 in 19 groups, 117 nets touched | 58 in 22 groups, 117 nets | met |
| Routing, DRC (sign-off's draw), LVS, equivalence, gate simulation | pass | pass, 7 routing rounds | pass, 7 rounds | met |
| Bench, coverage, mutants on the patched sources | pass | pass | pass | met |
| Own and hand-off checks | pass | the ten own checks, views, hand-off SDC at slow and fast | the same | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed | met |

The earlier builds on these databases failed, each on the load or the delay
of one tap, and each failure changed how the ECO taps a signal
(`runs/release-1.5.rst`):

| ECO build | Commit | Routing rounds | Verdict | Failed on |
|---|---|---|---|---|
| 1.0 GHz, first | `de2eb4b` | 7 | 27 passed | `frozen` (the six flops were not listed), `electrical` (17 reset pins over the slew limit) |
| 1.25 GHz, first | `a9d08b3` | 5 | 27 passed | `frozen`, `slack` (-11.5 ps at the decoder's header registers) |
| 1.25 GHz, second | `e73590a` | 3 | 28 passed | `slack` (-12.9 ps at the ECO's header register) |
| 1.0 GHz, third | `5113ae8` | 7 | 28 passed | `electrical` (4 pins at 0.366 ns, on the reset's tap) |
| 1.25 GHz, third | `5113ae8` | 5 | 27 passed | `slack` (-12.3 ps) and `electrical` (4 pins at 0.569 ns), on the long leg of the header hold |
| 1.0 GHz, fourth | `aa1ad0c` | 9 | 27 passed | `slack` (-37.5 ps into the shadow register) and `electrical` (10 pins at 0.326 ns) |
| 1.25 GHz, fourth | `aa1ad0c` | stopped in round 11 | none | stopped to land that work |
| 1.0 GHz, fifth | `1b25682` | 7 | 29 passed, then PASS with `--record` | nothing but the record, not yet written |
| 1.25 GHz, fifth | `1b25682` | 7 | 29 passed, then PASS with `--record` | the same |

The fifth builds were judged first without routing: the ECO's netlist stage
takes seconds, and a timing session read the record build's extracted
parasitics for every untouched net and the placement estimate for the
touched ones. It showed that the fourth builds had loaded the one copy of
`take_config` that runs about 115 um from the command port to the decoder
(its estimated slew went from 189 to 340 ps), had reached the shadow
register through three gates, and, on the 1.25 GHz grade, had put the
header register far from the step control that reads it every cycle. Since
`1b25682` every released signal is tapped through a spare inverter beside
its copy, `take_config` comes from its complement, the shadow flop's gate
takes it directly, and the header register stands beside the step control
(`doc/physical.rst`, "Gate-level patch").

On release 1.2's databases the record builds of commit `fcb1981` had passed
28 checks on both grades and failed `routing` on one end-of-line place each
(`runs/release-1.4.rst`, `runs/record-fcb1981-verdict.txt`).

Open, each with its figure and cause:

- DRC on every window with ECO wiring: sign-off's draw and further drawn
  runs (`--only drc --seed N`, all passing) checked 75 of the 1.0 GHz ECO's
  108 windows of 10 um and 51 of the 1.25 GHz ECO's 104
  (`eco/drc_windows.py`, `runs/record-1b25682-drc-windows.txt`); the others
  are unchecked.
- Further mutant draws (`--seed` 2 and 3) on release 1.2's RTL left
  survivors in released logic (`ime_step_control.sv` lines 149 and 530,
  `ime_ref_cache.sv` line 91), none in the ECO's logic.

To build an ECO, run `make signoff` (or `make signoff GRADE=1250`): it builds
the grade's database, signs it off, then applies and signs off the ECO into
`build/ime_step_limit/` (`build/ime_1250_step_limit/`). `make eco_src` and
`make signoff_grade ECO=step_limit` run the ECO alone on an existing
database.

## Release 1.3

Release 1.3 adds a 1.25 GHz grade of the block: the same frozen RTL, locked
bench and cases, floorplan, die, pins, macros and power grid, closed at
0.8 ns. `GRADE=1250` selects it on any make target; its build is
`build/ime_1250/`, its sign-off configuration `signoff/ime_1250.toml` with the
limits `signoff/ime_1250.limits.toml` (sign-off name `ime_1250`), which hold
the grade's targets. The SDC takes the period and the port budgets from the
grade, so both grades share one set of constraint files. The 1.0 GHz grade
stays the released design above, with its locked limits and its build. The
record, with the trials and what failed, is `runs/release-1.3.rst`.

The grade is signed off. Run `signoff-2f3b604` is `make signoff GRADE=1250`
from a fresh clone of commit `2f3b604` with an empty `build/`, beside the
locked limits, on 8 threads: the sign-off command gave SIGNOFF PASS with 29
checks passed, the lock, the goals and the comparison with the grade's
recorded figures (run `record-b316c24`) among them, and every project check
passed. Its release run, `signoff run signoff/ime_1250.toml --release` on
that build, gave SIGNOFF PASS with nothing open, and `signoff/pending` is
empty. Its routed layout is `runs/signoff-2f3b604.png`.

| Target of the 1.25 GHz grade | Target | `signoff-2f3b604` | Status |
|---|---|---|---|
| Setup at SS with 5% OCV, func at 0.8 ns (30 ps uncertainty) | slack >= 0 | +15.0 ps (a refill input); shift +5,758 ps | met |
| Hold at FF and every corner (10 ps uncertainty) | slack >= 0 | +3.6 ps (a scan link) | met |
| Port budgets at 65%, 45%, 40% of the period, against the mean | ref 520, cur and cmd 360, result 320 ps | sdc, constrained, clocks pass | met |
| Port registers near the mean arrival | within 50 ps (sign-off: 5% of the period, 40 ps) | 24.1 ps | met |
| Register skew at SS | <= 70 ps | 46.6 ps | met |
| Clock-pin slew at TT | <= 60 ps | 43.7 ps | met |
| Hold buffers | <= 2,000 | 1,929 | met |
| Standard-cell power at the workload at 1.25 GHz | <= 16.5 mW, leakage apart | 15.93 mW, of it 0.05 mW leakage (TT) | met |
| Static IR drop, SRAMs at 5.0 and 2.5 mW | <= 2% a rail | 0.93% (6.5 mV), 73.1 mW | met (estimate) |
| SLVT share (`vt_mix`) | <= 28% of cells | 0.3% (113 cells) | met |
| Throughput on the sustained workload | <= 240 cycles a block | 135.48 | met |
| Step loop | 9 cycles | 9 | met |
| Loop stage balance | spread <= 150 ps | 106.4 ps | met |
| Datapath register fan-out | <= 24 sinks after route | 23 | met |
| Spares and decap (checks of release 1.2) | as in 1.2 | 31 groups, 20.8 um, 1.28%; 1,551 of 1,551 clock cells, 30.0% | met |
| Routing, DRC and LVS | clean, signals M1 to M7 | 0 violations, LVS pass | met |
| Outline, size | frozen die; at most 80,000 cells | 26,508 um2; 36,939 functional cells | met |
| Own and hand-off checks | pass | the ten own checks, floorplan, views, hand-off SDC at slow and fast | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, and with `--release` | met |

Throughput is the same 135.48 cycles a block at both grades, from the bench's
workload: 7.38 million 16x16 blocks a second at 1.0 GHz and 9.23 million at
1.25 GHz. What the grade changed, each at its cause:

- The refill inputs. At 1.0 GHz they took 301 ps, where repair stopped. At
  0.8 ns their parts (`scripts/path_classes.tcl`) showed the hold repair as
  the cause: the port registers are clocked about 44 ps after the budgets'
  reference at the fast corner, and whole HB4 cells over-filled that at 2.4
  times the cost at the slow corner. Input ports now take their own hold
  margin, their last hold cells are HB2, and `trim_hold_cells` steps delay
  cells down on paths short of setup. The worst refill input went from
  -8.7 ps (released flow at 0.8 ns) to +15.0 ps at sign-off.
- Hold margin by class, from each class's measured shift: scan inputs 12 ps,
  input ports 15 ps, SRAM inputs and the rest 16 ps. One 20 ps margin took
  5,393 hold buffers.
- Synthesis maps for 1.0 ns at both grades: mapped for 0.8 ns, two registers
  drove 25 sinks.
- The power workload runs the bench's clock at 0.8 ns.

From commit `2f3b604`, `make signoff` of the 1.0 GHz grade gave SIGNOFF PASS
with its record compared and every project check passing, and its databases
are byte-identical to those of `signoff-dd6dabc`: the changes common to both grades moved
none of them.

Open, each with its figure:

- Hold margins against this grade's own shift (`make hold_shift GRADE=1250`
  on the closing run): near their margins the worst scan input lost 14.8 ps
  (margin 12) and the worst general endpoint 17.0 ps (margin 16); the 0.1%
  points are 7.8 and 12.9 ps. Sign-off hold is +3.6 ps. The margins were not
  raised: the grade has 71 hold buffers to spare under the 2,000 bar, and at
  20 ps the scan links alone took 3,602 (`trial-1250-a`).
- The flow times port inputs' hold 4.5 ps better than sign-off, because one
  session of both corners counts budgets from one register; the input ports'
  margin carries it.
- The grade's power, drop and SRAM timing are estimates, as at 1.0 GHz.
- The open items of release 1.2 stand for both grades.

To rebuild the grade, check out commit `2f3b604` (or any later commit of
this release) beside the locked limits, make `build/` empty, and run
`make signoff GRADE=1250` and then
`signoff run signoff/ime_1250.toml --release --out build/signoff/release_1250`.
On 8 threads the first took 86 minutes (5,178 s) in the closing run, 36 of
them in detailed route, beside other runs for part of it, and the release run
about 10 more. The views are in `build/ime_1250/handoff/`, and
`doc/integration.rst` gives what the grade changes for the chip, the refill
relay slice among it. Releases 1.0, 1.1 and 1.2 rebuild from their own
commits as their sections say.

## Release 1.2

Release 1.2 was signed off by run `signoff-dd6dabc`, `make signoff` from a
fresh clone of commit `dd6dabc` with an empty `build/`, in a checkout beside
the locked limits, on 8 threads. The sign-off command gave SIGNOFF PASS with
29 checks passed, the lock, the goal on the frozen die area and the
comparison with the recorded figures among them, and every project check
passed (the ten own checks, the floorplan and scan check, the read-back of
the hand-off views and the hand-off SDC at both corners).

The table gives run `signoff-dd6dabc` for release 1.2, `signoff-c26ad1c` for
release 1.1 and `signoff-08040e0` for release 1.0 (records in `runs/`). The
rows marked 1.1 or 1.2 are targets of that release.

| Target | Specification | Release 1.2 | Release 1.1 | Release 1.0 | Status |
|---|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C with 5% OCV | 1.0 GHz, slack >= 0 | +18.8 ps (func), +5,706 ps (shift) | +16.7 ps, +5,695 ps | +22.4 ps, +5,714 ps | met |
| Hold at FF and every corner | slack >= 0 | +0.5 ps | +6.6 ps | +10.5 ps | met, thin (see open items) |
| Port budgets, derates, uncertainty | as specified | sdc, constrained, clocks pass | pass | pass | met |
| Port registers near the mean arrival | within 50 ps | 32.6 ps | 32.4 ps | 28.4 ps | met |
| Register skew at SS (1.1) | <= 70 ps | 64.7 ps | 66.0 ps | 97.0 ps | met |
| Clock-pin slew at TT | <= 60 ps | 47.1 ps | 45.6 ps | 49.5 ps | met |
| Hold buffers (1.1) | <= 2,000 | 1,511 | 1,487 | 4,582 | met |
| Standard-cell power at the workload (1.1, 1.2) | 1.1: not above 1.0; 1.2: not above 12.70 mW by more than the spares' leakage | 12.7048 mW with 0.0006 mW of spares (functional 12.7042) | 12.7039 mW | 12.74 mW | met at 0.01 mW; 0.33 uW over at full precision (open) |
| Spare cells (1.2) | every cell within 30 um of a whole group; 1% to 3% of cell area | 31 groups, 558 cells, 70.1 um2; 20.8 um; 1.29% | none | none | met |
| Decap (1.2) | a decap within 5 um of every clock buffer and gate; placed before routing | 1,533 of 1,533, farthest 3.55 um; 15,894 cells, 2,438.9 um2, 30.0% of the whitespace | none | none | met |
| Routing | no violation, signals M1 to M7 | 0 router violations, no wire above M7 | same | same | met |
| DRC and LVS | clean | 0 violations, LVS pass | same | same | met |
| Static IR drop | <= 2% a rail | 0.73% (5.1 mV), 58.6 mW | 0.73%, 58.6 mW | 0.72%, 58.7 mW | met (estimate, see the power note below) |
| SLVT share | <= 28% of cells | 0.0% | 0.0% | 0.0% | met |
| Throughput on the sustained workload | <= 240 cycles a block | 135.48 | 135.48 | 135.48 | met |
| Step loop | 9 cycles | 9 (netlist and RTL assertion) | 9 | 9 | met |
| Loop stage balance | spread <= 150 ps | 88.4 ps after route | 84.8 ps | 93.2 ps | met |
| Datapath register fan-out | <= 24 sinks after route | 23 | 23 | 23 | met |
| Outline | die 198.342 x 133.650 um, 26,500 to 26,520 um2 | 26,508 um2, 54.09% starting utilization | same | same | met, frozen |
| Size | about 40,000 placed cells, at most 80,000 | 36,413 functional, 558 spare, 15,894 decap, 4,155 tap and 208,821 filler cells; 32,992 standard cells at synthesis | 36,387 placed | 39,470 placed | met |
| Scan | full scan, 16 chains | 16 chains of 387 or 388, 6,201 scan flops, all shift; 187 links between clock gates; 62 spare flops outside | same, no spares | 2,648 links between gates | met |
| Bench, coverage, mutants, gate simulation | pass | pass | pass | pass | met |
| Equivalence, RTL against the final netlist | pass | pass, with the spares | pass | pass | met |
| Locked limits, bench and cases | equal to the lock | lock pass | lock pass | lock pass (limits only) | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | met |

Release 1.2 is the design at commit `dd6dabc`; the commits after it add only
records and documents. It changes the flow only, and keeps the RTL, the bench
and its cases of release 1.1 and the die area. Its release run is the build
of run `signoff-dd6dabc`: `signoff run signoff/ime.toml --release` on it gave
SIGNOFF PASS with 29 checks passed and nothing open, and `signoff/pending` is
empty. The record is `runs/release-1.2.rst`,
with the trials that chose each change.

Closed in this release:

- Spare cells. 31 groups of 18 cells (NAND2, NOR2, inverters, AOI22, OAI22,
  XOR2, XNOR2, a BUFx4f, two scan flops and three tie-low cells) stand on a
  30 um lattice in the south half, the channels between SRAMs and under the
  line buffer, placed after global placement, tied low, open at the output
  and do-not-touch. Every cell has a whole group within 20.8 um, and the
  spares are 1.29% of the cell area (`make check_spares`, an own check).
  The spare flops stay out of the chains, with their clocks tied.
- Decap before routing. Every clock buffer and clock gate has a decap within
  5 um (1,533 of 1,533), the SRAM edges and the worst drop points take the
  rest up to 30% of the whitespace, with half of each region left free
  (`make check_decap`, an own check). Routing, DRC and LVS stay clean.
- Wire RC. `make layer_rc` fits the layer and via RC to sign-off's
  extraction and writes `flow/layer_rc.tcl`. No fitted set timed the block
  better than the kit's values at global route (setup near zero read up to
  13 ps optimistic), so the flow keeps the kit's values and the 12 ps hold
  margin; `doc/physical.rst` gives the table and the five comparisons.
  `make hold_shift` now reports setup at slow beside hold at fast.
- `hold_skew`'s class tables say what they count.
- Setup rose from +16.7 to +18.8 ps, and register skew fell from 66.0 to
  64.7 ps.

Open, each with its figure:

- Hold at sign-off is +0.5 ps, at `u_ref_oe.u_macro/wd_in[59]`. Near-margin
  endpoints lost up to 13.1 ps between global route and sign-off (1.1:
  10.8 ps on the same measure), most at SRAM write-data inputs that feed two
  facing SRAMs, and the `u_ref_oe` and `u_ref_oo` clocks now arrive 4 ps
  after the registers' mean instead of 18 ps before it. The 12 ps margin was
  not raised in this release.
- Standard-cell power rose by 0.95 uW, 0.33 uW more than the spares'
  0.62 uW of leakage: met at the bar's precision of 0.01 mW, not at full
  precision.
- The flow's own extraction after routing reads hold at -2.1 ps where
  sign-off reads +0.5 ps.
- Decap has no capacitance in the kit, so its benefit is not quantified, and
  dynamic drop is not analysed.
- The open items of release 1.1 below stand.

To rebuild it, check out commit `dd6dabc` (or any later commit of this
release) beside the locked limits, make `build/` empty, and run `make signoff`
and then `signoff run signoff/ime.toml --release`. On 8 threads the first
took 71 minutes (4,254 s) in the closing run, 29 of them in detailed route,
and the release run about 10 more. The views are in
`build/ime/handoff/`, and `doc/integration.rst` says what each is for.

## Release 1.1

Release 1.1 is the design at commit `c26ad1c`; the commits after it add only
records and documents. It changes the flow and the hand-off, and keeps the
RTL, the bench and its cases of release 1.0. Its release run is the build of run `signoff-c26ad1c`:
`signoff run signoff/ime.toml --release` on it gave SIGNOFF PASS with 29
checks passed and nothing open, and `signoff/pending` is empty. The record is
`runs/release-1.1.rst`, with the trials that chose each change.

Closed in this release:

- Scan chains stitched by clock gate. Within each stripe a chain takes one
  gate's flops in one run, and after the tree each run is ordered by leaf
  net. Links between clock gates fell from 2,648 to 187, as many as the
  stripes' gates require, and `check_floorplan` now checks that and the
  chain ends.
- Clock tree. The far-leaf buffers hang one level up, and each clock gate is
  moved one buffer stage toward the ungated registers' mean where it lies
  over 10 ps away. Register skew at the slow corner fell from 97.0 to
  66.0 ps. The SRAM clock pins stand 15.1 to 24.3 ps before the registers'
  mean at the typical corner, each macro listed in the record.
- Hold margin and hold buffers. The margin is 12 ps, chosen from the hold
  slack lost between global route and sign-off (`make hold_shift`). Hold
  buffers fell from 4,582 to 1,487, placed cells from 39,470 to 36,387 and
  cell area from 5,690 to 5,377 um2.
- Power. Standard-cell power fell from 12.74 to 12.70 mW. Its clock part rose
  from 4.51 to 4.56 mW with the balancing buffers, and the combinational
  part fell from 3.69 to 3.58 mW.
- Timing models whose input arcs start at the pin, as tables over the pin's
  transition from 5 to 150 ps, read back by `check_views` on that basis. The
  models of release 1.0, which held the BUFx2 driver, fail it.
- The hand-off SDC comes for each mode at each corner, so each counts from
  its corner's own reference register; one register for both corners missed
  by 1.3 ps on this block. `make handoff` stops, and never estimates, when
  sign-off's parasitics or its record of the database are missing or differ.

Open, each with its figure:

- The hold margin rests on the global-route wire estimate, which overstates
  the delay of long links. In the closing run a few endpoints lost up to
  18.6 ps of hold between global route and sign-off, none of them near the
  margin; the endpoints within 20 ps lost 7.3 ps at most.
- Setup slack is +16.7 ps, 5.7 ps below release 1.0.
- Power (58.6 mW) and static drop (0.73%) are estimates, as in 1.0.
- The ECO branch that moves registers has been signed off only at the trial
  threshold of 1.0; this release moved none.
- Mutant survivors 7 and 97, the 2 of 20,435 equivalence
  points on random simulation, and the analyses not made (dynamic drop,
  electromigration, antennas, ATPG) stand as in 1.0.

To rebuild it, check out commit `c26ad1c` (or any later commit of this
release) beside the locked limits, make `build/` empty, and run `make signoff`
and then `signoff run signoff/ime.toml --release`. On 8 threads the first
takes about 90 minutes, most of it detailed route. The views are in
`build/ime/handoff/`, and `doc/integration.rst` says what each is for.

## Release 1.0

Release 1.0 is the design at commit `08040e0`; the commits after it add only
records and documents. Its release run is the build of run `signoff-08040e0`:
`make signoff` from a fresh clone with an empty `build/`, beside the locked
limits, gave SIGNOFF PASS and every project check passed, and
`signoff run signoff/ime.toml --release` on the same build then gave
SIGNOFF PASS with 29 checks passed and nothing open (record in `runs/release-1.0.rst`). `signoff/pending` is
empty.

Closed in this release:

- every target in the table above, with the frozen die area and the cell bar
  of the locked limits,
- the port register ECO in both of its branches. The branch that moves
  registers was signed off at a trial threshold of 20 ps, after its plan
  learned to keep hold slack (`runs/ecotrial-527e776.rst`),
- one netlist and one placement from any checkout, shown byte for byte
  (`runs/netlist_repeatability.rst`),
- the reference model's handling of a configuration word in a row dropped
  for its tag, which the bench now tests,
- the hand-off views, every one built by `make signoff` and read back
  against the RTL top, the die, the pin plan and the block's timing.

Open, each with its figure:

- The timing models count input setup and hold from the BUFx2 driver that
  the specification assumes, so their input arcs hold that driver's delay
  into the pin, 1.5 to 17.1 ps at the slow corner and 1.0 to 9.0 ps at the
  fast one (measured on the views of run `ecotrial-820a5e2`). A chip timer
  that adds its own driver's delay counts it twice, which is pessimistic for
  setup and optimistic for hold by that much.
- The hand-off SDC names one reference register for both corners. In this
  run it reproduced the sign-off port slacks within 0.46 ps, against the
  check's 1 ps. Its shift-mode comparison covers only the 10 ports that keep
  timed paths in a plain STA session with the kit's Liberty, where scan_en
  high disables the clock gates' paths.
- Power (58.7 mW) and static drop (0.72%) are estimates. The SRAM share of
  45.9 mW adds the specification's 26 mW to the kit's typical Liberty power
  of 19.9 mW for the same memories.
- 4,582 hold buffers (11.6% of cells), 71% of them on scan links. A 10 ps
  hold margin with far-leaf clock buffers fed from above removed 1,396 cells
  and 14 ps of skew at the cost of 5 ps of hold in run
  `trial-hold10-08040e0`, and is not adopted (`runs/hold_and_skew.rst`).
- The ECO branch that moves registers has been signed off only at the trial
  threshold; the release moved none.
- Mutant survivors 7 and 97 cannot be reached by any stream that the
  specification allows.
- Equivalence of the RTL with the final netlist rests on random simulation
  for 2 of 20,435 compare points (`u_stream_cmd.entry0[63]`, `entry1[63]`).
- Not analysed: dynamic drop, electromigration, antennas (the kit has no
  antenna rules) and ATPG coverage. The SRAMs are empty cells in the GDS.

To rebuild it, check out commit `08040e0` (or any later commit of this
release) beside the locked limits, make `build/` empty, and run `make signoff`
and then `signoff run signoff/ime.toml --release`. On 8 threads the first
takes about 95 minutes, most of it detailed route. The views are in
`build/ime/handoff/`, and `doc/integration.rst` says what each is for.

## Running it

You need these tools on the path: `signoff` (the project's sign-off command,
which judges every result), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog and KLayout, and `FLOW_HOME` pointing at the OpenROAD flow
scripts that hold the ASAP7 platform. `make` and Python 3 come from Debian.

The test command, which CI runs through `.ci/run`, is:

```sh
make ci
```

It runs the bench, coverage and mutants through `signoff run --only`, the
step limit ECO's patched sources with their bench, coverage and mutants, then
the flow through global placement with its gate on constraints, macros and
supplies, the floorplan check, and `signoff run --early` on the placed
database, first for the 1.0 GHz grade and then for the 1.25 GHz grade.

| Target | What it does |
|---|---|
| `make synth` ... `make place` | one flow stage each, with a checkpoint under `build/ime/` |
| `make synth_rows1` | cell count at one block row a cycle |
| `make cts`, `make groute`, `make droute`, `make eco`, `make fill`, `make gds` | the back-end stages, with the port register ECO and the last slew and hold repair after routing |
| `make check_place`, `make check_floorplan` | the placed-design gate and the floorplan and scan targets |
| `make eco_src` | the step limit ECO's patched RTL, model, cases and bench under `build/step_limit/src/` |
| `make signoff_grade ECO=step_limit` | the ECO on the grade's released database, signed off with every check (add `GRADE=1250` for the faster grade) |
| `make own_checks`, `make own_checks_place` | the project's own checks on the final or the placed database |
| `make handoff` | GDS, abstract LEF, Liberty, netlists, SPEF, stand-alone SDC for each mode and corner and the scan chains under `build/ime/handoff/`; it needs the sign-off command's parasitics of the same database |
| `make handoff_checks` | the read-back of the hand-off views and the comparison of the hand-off SDC with the sign-off constraints |
| `make hold_skew` | the report of hold buffers and clock skew on the final block |
| `make hold_shift` | the hold slack (fast) and setup slack (slow) each endpoint lost between global route and sign-off |
| `make check_spares`, `make check_decap` | the spare cell and decap checks, also among the own checks |
| `make layer_rc RUN=... DESIGN=...` | the fit of the wire RC to a signed-off build's extraction, into `flow/layer_rc.tcl` |
| `make signoff` | everything from an empty `build/` to GDS, the sign-off command, the hand-off and every own check |
| `make ci` | the CI run |
| `make ... GRADE=1250` | any target for the 1.25 GHz grade, with its build under `build/ime_1250/`, its sign-off configuration `signoff/ime_1250.toml` and its checks under `build/ime_1250/checks/`; without `GRADE`, the 1.0 GHz grade |

`build/` may be a link to a kept folder. A stage reruns only when the content
of its inputs changes. `make eco ECO_MOVE_THRESHOLD=20` lowers the port
register ECO's threshold for one run, which takes its branch that moves
registers; the default is 40 ps. `make signoff SIGNOFF_ARGS=--record` writes
the run's figures to `runs/signoff.csv` for the comparison of later runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module a file |
| `tb/`, `model/`, `tests/` | the bench, the reference model, the case generator and its cases |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own, and the grade that sets their period |
| `flow/` | one Tcl script a stage and the settings |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration of each grade, the locked limits, the 1.25 GHz grade's limits and the open items |
| `doc/` | the specification, interface, physical design, verification and design review |
| `runs/` | the run table, run records, report excerpts and layout pictures |
