<!-- ------------------------------------------------------------
     README.md: oneseg_sync macro overview and status
     ------------------------------------------------------------ -->

# oneseg_sync

oneseg_sync is the OFDM synchronizer and Doppler-tracking channel estimator
of a handheld ISDB-T one-segment receiver, built as one flat hard macro in
IHP SG13G2. One layout serves two speed grades: 137.5 MHz (7.27 ns), the
requirements' clock, and 150 MHz (6.666 ns). It takes time-domain samples
from the front-end decimator and the FFT's carriers (2 x 12 bits, modes 1
to 3, all four guard ratios). A cyclic-prefix correlator finds symbol
timing and the fractional frequency offset, a TMCC/AC1 phase-slope
estimator drives the carrier-frequency and sampling-clock PI loops, and a
second-order tracker per scattered-pilot position, with a frequency
interpolator, puts a channel estimate beside every carrier. The block holds
five kit SRAMs and a 16-entry standard-cell register file with four read
and two write ports.

![Routed layout, run r29 (release 1.5; the cells and wires of releases 1.5.1 and 1.5.2 are the same, and the picture leaves the fill out)](runs/r29_routed.png)

![Metal2 in grey with its fill in orange, run r33 (release 1.5.2)](runs/r33_metal2_fill.png)

**Release 1.5.2** fills Metal2 and Metal3 between the wires. The flow's
last stage lays rectangles of 2 to 5 um along the channels of those two
layers, kept 1.0 um from the clock tree's trunk, in place of the one-grid
squares of release 1.5.1, so that over the outline Metal2 reaches 37.97%
and Metal3 35.72%, above the kit's global 35%, and the chip no longer
has to make those layers up elsewhere. The cells, wires and vias, the
RTL, the other layers' fill and every hand-off view but the GDS are
release 1.5's (integration notes, sections 1.7 and 10). The release
commit is 05548a0. From a clean checkout of it, `make signoff` and `make
signoff-release` gave SIGNOFF PASS under both configurations with every
project check passed (run r33), and every figure below comes from that
run unless a row names another. The sign-off's extraction reads no fill,
so its figures are release 1.5's to the last digit; the timing with the
fill comes from the flow's own extraction (`make fill-timing`).

After the release commit only documents, a probe of the links and a
study of the lock rate were added or changed (commits 42bab72 on, runs
r34 and r37); the layout sources, and so the figures below, are the
release commit's. The interface description, the specification, the integration notes
and the design review now state the FFT link's ready rule at a burst's
last carrier and the worst latency it gives, the credit rule, the
delivered scan chains and hand-off figures, and rules of the loops, the
reset, the status ports and the sample link's hold that they had left
out. They also state how a correlator clear that arrives while another
waits releases `sample_ready`, and what several configuration words
discarded just before carrier K-1 cost (run r37). `make
link-timing-probe` and `make lock-draw` give the figures that these
rules rest on. A rebuild of the release from a clean checkout
of commit 6503d11, whose layout sources are the release commit's, gave
SIGNOFF PASS under both configurations with every project check passed
and the release's figures (run r34).

Release 1.5.1 (release commit 1bd7020, run r31) added the first metal
fill to release 1.5's layout: every 800 x 800 um window of Metal1 to
Metal5 and TopMetal1 meets the kit's local density rule, with Metal2 and
Metal3 at 29.2% and 30.4% over the outline.

**Release 1.5** adds the 150 MHz grade. The same function, in release
1.0's footprint, is laid out once against the 150 MHz grade's constraints
and signed off under two configurations: `signoff/oneseg_sync.toml` (the
requirements' limits at 137.5 MHz, unchanged) and
`signoff/oneseg_sync_150.toml` (the grade's limits, its own functional
constraints and a design description at its period). The RTL keeps
release 1.4's pipeline. Its only changes are the gate enable input's name
(`test_enable`) and an assertion in the clock gate wrapper, and it was
frozen at commit 6fe241d. The flow now clocks `fft_ready`'s register
early up the clock tree as the one listed timing offset, places the
port buffers and the `sync_error` registers at their pins, fences the
FFT port buffers with the FFT port registers, and buffers long nets
(design review, section 12). Its extraction takes the technology LEF's
via resistance, as the sign-off's does, so the routed ECO sees the
sign-off's hold (specification, section 10.6), and two runs of the
top-level testbench start from a random state (run r29). The release
commit is b887052. From a clean checkout of it, `make signoff` and
`make signoff-release` gave SIGNOFF PASS under both configurations with
every project check passed (run r29). Run r28 (commit 3d60256) had signed
off the layout before the extraction was corrected.

Release 1.4 (release commit 2198014, RTL frozen at 007b9ca, run r26) stays
buildable at its own commit. Release 1.3 (commit 099ca7e, run r24) was a
metal-only ECO on release 1.2's routed layout. Release 1.2 (release commit
2869463, RTL frozen at 7c4df44, run r22) gates the clocks of the registers
that idle. Release 1.1 stays at commit 6428581 (RTL 0239aa3, run r19), and
release 1.0 at commit b737524 (RTL f1e5c5d, run r08). A clone carries no
tags: check out these commits by their hashes.

## Targets and results

The table gives every target of the customer's requirements and of the
150 MHz grade against the figures of run r33, or of the run named, with
release 1.4's (run r25f, at 137.5 MHz) beside them. Where one figure
stands for both grades, the layout gives the same value under both
configurations.

| Target | Requirement | Release 1.5.2, 137.5 MHz | Release 1.5.2, 150 MHz | Release 1.4 | Run |
|---|---|---|---|---|---|
| Setup, slow corner, OCV, 0.22 ns uncertainty | met at the grade's period | +0.685 ns | +0.371 ns | +0.206 ns | r33 |
| Hold, fast corner, 0.05 ns uncertainty | met | +0.077 ns (both grades, both modes) | | +0.073 ns | r33 |
| Scan shift at 25 MHz | setup and hold met | +18.71 ns setup, +0.102 ns hold | | +18.36, +0.073 ns | r33 |
| `fft_ready` output (FFT link, 4.73 and 4.34 ns outside) | met | +0.754 ns | +0.540 ns | +0.206 ns | r33 |
| Port budgets through the hand-off models | each port group meets its grade's budget | met, `make handoff-check` | met, `scan_en` the tightest (+0.181 ns) | met | r33 |
| Port registers' clock window | within 0.5 ns of their mean at every corner | 286 registers within 0.216 ns; `fft_ready`'s register a listed offset, 0.78 ns ahead in the flow's final report (0.74 ns without the fill) | | 287 within 0.337 ns | r33, `make port-clock` |
| Clock insertion delay, slow corner | | 1.678 ns; slew 61.6 ps (limit 150 ps); 1,513 buffers | | 1.754 ns, 64.6 ps, 1,527 | r33 |
| Power, sign-off's workload (12,532 cycles) | at most 50.0 mW | 32.03 mW | 34.93 mW | 32.02 mW | r33 |
| Static IR drop | at most 3% per rail | 0.074% VDD, 0.064% VSS | 0.081%, 0.070% | 0.120%, 0.114% | r33 |
| Mode-3 burst of 432 carriers accepted | 432 cycles | 432 | 432 | 432 | r33, bench workload |
| Estimate latency, worst carrier | at most 20 cycles | 16; 17 in the packets run (a word discarded inside a burst); 18 (130.9 ns) with a word discarded just before carrier K-1 | the same cycles; 18 is 120.0 ns | 16 (17) | r33, bench and gatesim; r34, `make link-timing-probe` for 18 |
| Bit-exact against the reference model | every run | 12 of 12 runs, RTL and both netlists | 12 of 12 at 6.666 ns | 12 of 12 | r33, bench and gatesim |
| Gates during reset, test pins | a register behind a gate leaves reset as in silicon | every gate open while the internal reset is low; random starts, seeds 1 to 20, pass; the gate test-pin bench checks every gate cell | | the same, without the test-pin bench | r33, `make random-start` |
| Register-file paths | no exception, both corners, both grades | met | met | met at 137.5 MHz | r33, `make regfile-paths` |
| Register file borders the execution units | one region beside them | 0.0 um from the complex multiplier and the reciprocal unit, 0.0 and 18.9 um from the two multiply-accumulate units (bound 147 um) | | 0.0, 0.0, 40.7, 66.8 um | r33, floorplan check |
| Outline and pins | release 1.0's site | die 1,892.16 x 1,183.14 um, 222 pins and 270 pin shapes equal to release 1.0's LEF (`make footprint-check`) | | equal | r33 |
| Utilization | 53% at the outline's freeze | 52.3% start, 65% routed | | 51.8%, 62.4% | r33 |
| DRC (extra rules included), LVS, antennas | clean | 0, clean, 0 | | 0, clean, 0 | r33 |
| Metal density, kit's deck, every 800 x 800 um window | at least 25% (chip rule, MnFil.h) | met on Metal1 to Metal5 and TopMetal1; over the outline Metal2 37.97%, Metal3 35.72%, the chip's global 35% met (29.2% and 30.4% in release 1.5.1) | | no fill | r33 |
| Timing with the metal fill, flow's extraction | met | | +0.222 ns setup, +0.085 ns hold (+0.321, +0.084 without the fill; +0.231, +0.086 in release 1.5.1) | n/a | r33, `make fill-timing` |
| Cells | about 32,000 | 47,457 logic cells (synthesis 49,088) | | 46,256 (48,083) | r33 |
| Coverage, mutants | at least release 1.3's 29 of 30 | 99.9% lines, 99.7% branches; 29 of 30, control 18 of 20 (28 and 18 at the release bars) | | 99.9%, 99.7%; 28 of 30, 18 of 20 | r33 |
| Doppler tracking, TU6 at 80 Hz, mode 3, 25 dB | follows 80 Hz | unchanged model and bit-exact RTL: -19.1 to -13.0 dB over a run | | same | r10, model study |

## Closed and open

Closed after release 1.5.2, in the documents (run r37):

- A correlator clear that reaches the correlator while another waits, or
  in the cycle in which that wait ends, ends with it: `sample_ready` is
  loaded high at the third edge after its LAST word when that word came
  three edges before the release, else at the fourth to sixth
  (interface description, section 3.3; specification, section 4.2).
- Each configuration word discarded while only carrier K-1 is to come
  delays K-1, and carriers K-3 and K-2 with it, by two cycles: 18 cycles
  with one word, 20 with two, 22 with three, outside the latency limit's
  bursts at one carrier per cycle (specification, section 6; integration
  notes, section 1.5).

Closed after release 1.5.2, in the documents (run r34):

- `fft_ready` after an idle cycle before carrier K-1: low at every other
  edge until K-1 is taken, so a word discarded just before K-1 gives an
  estimate latency of 18 cycles, and the latency reserve is 2 cycles
  (interface description, section 3.2; specification, section 6; design
  review, S2).
- The settle time ends at exactly the 26th edge when a credit is left,
  and the tracker's prefetch never holds `fft_ready`.
- The credit count is at most 18, and at most 19 carriers are accepted
  and not yet taken with `est_ready` low.
- `sample_ready`'s hold after a correlator clear: at most 30 edges in a
  row, 32 when a second clear follows just after, and high again by the
  32nd edge after the LAST word.
- The edges at which a packet shows on `sync_mode`, `sync_guard` and
  `sync_error`; the loops' errors and the front end's sign; phi's sign;
  what reset does to the integrators, the staged words and the symbol
  phase; what the lock bar covers (161 of 192 other streams lock in
  mode 3 at guard 1/32).
- The integration notes' scan chains, clock figures and port slacks are
  the delivered netlist's and views', from run r34's `make scan-shift`
  and `make handoff-check`.

Closed in release 1.5.2:

- Global metal density of Metal2 and Metal3. The flow's last stage now
  fills those layers with rectangles between the wires
  (`flow/channel_fill.py`, from `flow/finish.tcl`), in passes from 5 x 5
  down to 2 x 2 um in steps of 0.25 um, each aligned to every free
  polygon on its own. The kit's density deck gives Metal2 37.97% and
  Metal3 35.72% over the outline, above its global 35%, and reports only
  TM2.c, TopMetal2 being the chip's (run r33). The flow's grid fill could
  not reach 35% with any list of shapes tried (run r33a).
- The fill keeps 1.0 um from the clock tree's trunk, the clock nets that
  drive no register or gate. Without that space the root buffer
  `clkbuf_1_0__f_clk` drove 0.302 pF against its limit of 0.300 pF in the
  flow's extraction with the fill (run r33b); with it the flow's final
  report has no capacitance violation.

Closed in release 1.5.1:

- Metal fill. The flow's last stage fills Metal1 to Metal5 with shapes of
  2 to 5 um and TopMetal1 with shapes of 5 and 10 um, within the kit's
  filler widths and spaces and 0.5 um (TopMetal1 3 um) inside the outline.
  The kit's density deck on run r31's GDS finds every 800 x 800 um window
  of these layers at 25% or more; the sign-off's DRC with the extra rules,
  its LVS and its routing check, which traces the fill, pass with it.
- Timing with the fill: the sign-off's extraction reads no fill, so `make
  fill-timing` holds the flow's final report, whose extraction does, to
  met setup and hold in both modes (+0.231 ns setup and +0.086 ns hold at
  150 MHz, against +0.321 and +0.084 ns without the fill), and `make
  fill-timing-test` shows it failing on broken reports.
- The kit's antenna deck with the diodes' credit taken away found no
  marker on release 1.5's GDS (run r31b); the macro has no antenna diode.

Closed in release 1.5:

- The 150 MHz grade: `signoff/oneseg_sync_150.toml` includes the grade's
  locked limits, with the same modes, clock, memories and settings as
  `signoff/oneseg_sync.toml`, its own functional constraints
  (`constraints/oneseg_sync_150_func.sdc`, each link at its share of the
  6.666 ns period) and a design description at that period
  (`designs/oneseg_sync_150.json`, checked against `design.json` by `make
  grade-design`), so that its benches and power workload run at 150 MHz.
  One layout, closed against the 150 MHz constraints, passes both.
- The trial of release 1.4's RTL at 150 MHz and the closure steps are run
  r27. No long path needed an RTL change or a timing exception: the
  phase slope's product path and the operand path through the error's
  saturation meet in the layout.
- Findings S1 to S5 on the plan and R6 to R9 on release 1.4 (design
  review, section 12). `fft_ready`'s register is clocked early by the
  clock stage as the one listed timing offset (S1, R8); the FFT port
  buffers lie at their pins inside the FFT port region, and the
  `sync_error` registers leave it (R9); every unit's gate enable input is
  named `test_enable` (R7); the gate wrapper asserts that a closed gate
  passes no edge, and a second bench checks every gate cell's test pin,
  which catches mutants 14 and 108 (R6).
- `make signoff` and `make signoff-release` run the two configurations
  side by side, seven threads each; `make signoff-record` renews
  `runs/signoff.csv` for both names. CI runs the source checks and the
  early check on the placed layout under both.
- `make handoff` writes one set of views (GDS, LEF, netlist, SPEF and
  Liberty for the slow and fast corners) and a functional SDC for each
  grade, and `make handoff-check` reads them in once for each grade
  against that grade's budgets and its own sign-off run. The integration
  notes give both grades' budgets and what changes for the chip.
- The flow's hold at the input ports agrees with the sign-off. Its
  extraction had taken the platform's via resistance, a tenth of the
  technology LEF's, and read the clock tree about 0.08 ns early at the
  fast corner. It now takes the LEF's values, the flow's final report
  lies within 0.05 ns of the sign-off's setup and 0.01 ns of its hold,
  and the routed ECO's hold floor is 0.10 ns in place of 0.18 ns. Loading
  three corners in one session was shown to change none of these figures
  (run r29).
- The m1g0 and m2g1 runs of the top-level testbench start from a random
  state of the whole design, so that the design's own bench catches the
  test enable without the reset (mutant 108) at the release bars too.

Open:

- At the sign-off command's release bars, which leave the extra bench
  out, the mutants read 28 of 30 and 18 of 20, below release 1.3's 29 of
  30 over all modules. Mutant 14 (a gate's test pin inverted) survives
  there, because no run of the top-level testbench sees it at the ports.
  With the extra bench they read 29 of 30 and 18 of 20. Mutants 21, 95
  and 104 survive as in release 1.4, and no traffic at the ports can show
  them: mutant 21 is equivalent (its saturation test reads only bits 24
  and 23), which the sign-off's proof does not settle in its time, and
  mutants 95 and 104 change only internal state that no output uses (run
  r30, specification, section 7).
- `fft_ready`'s register is clocked 0.74 ns ahead of the port registers'
  mean (0.78 ns in the flow's final report, which reads the fill), past
  the 0.5 ns window, as a listed offset in both
  configurations (design review, section 12, S1). Its data input, which
  takes the FFT inputs through their hold padding, then has +0.554 ns at
  150 MHz.
- The global route's estimate reads register-to-register setup about
  0.57 ns worse than the extraction does (median of 689 endpoints), so
  the route stage repairs paths that meet timing, and detailed routing
  starts from -0.202 ns on the estimate. The estimate joins every pin to
  the centre of its routing cell, which doubles the capacitance of short
  nets, and the platform's wire values overrate Metal2 to Metal4. A
  forecast from the extraction rules cut that stage's repair from 1,725
  buffers to 256 in a trial, but it reads about 0.1 ns optimistic at the
  slow corner and left +0.097 ns of setup and +0.032 ns of hold at the
  end of the flow, so it was not taken in (run r29, section 3).
- 11 port buffers away from the FFT link, and the `sync_error`
  registers, lie 50 to 195 um from their pins, where the later stages'
  repair moved them, each with +0.3 ns or more at its port. At 25 of the
  28 FFT inputs a hold delay cell stands between the pin and the buffer,
  12 to 62 um from the pin. Holding the port buffers and their nets from
  placement on cured both, but cost the phase slope's path 0.2 ns of
  setup at 150 MHz, so it was not taken in (run r32a).
- The block's own decap (724 pF) still cannot hold a 60 mV droop over the
  first 2 ns after the edge alone; the chip's on-die capacitance must
  supply the rest (specification, section 11.1). No dynamic drop analysis
  was run.
- With the observation, TU6 at an RMS of 0.6 reaches only -14.9 to -13.0
  dB at 25 dB, because fading peaks clip at the FFT port's full scale.
- While locked, `sync_frequency` spreads by up to 3,817 LSB of its mean
  (mode 3, guard 1/32), within the bounds of 2,048, 3,072 and 4,096 LSB
  per mode.
- The cell count is about 1.5 times the plan's estimate of 32,000.
- `scan_mode` has no arc in the Liberty models: it is a static input that
  the chip sets only with the clock stopped (integration notes, section
  7.3).
- The sign-off's density check (`decks.density`) was not run, since
  TopMetal2 over the macro is the chip's and its rule TM2.c judges a
  chip; the kit's deck was run instead (run r33). No check of the
  project holds the global density, so a later layout could take Metal3
  under 35% (0.72 points above it now) without a failing check.
- The sign-off and the hand-off views are extracted without the fill. In
  the flow's extraction the fill takes 0.065 to 0.174 ns of setup from
  the outputs at the slow corner (the worst path becomes the output
  `sync_guard[1]`, +0.222 ns at 150 MHz) and up to 0.041 ns of hold from
  the inputs at the fast corner, which the views do not hold; the fill's
  effect was not measured with the sign-off's extraction (integration
  notes, section 10).
- The kit SRAMs are black boxes in DRC and LVS, and some compare points
  of the RTL comparison rest on random cycles, not on a proof.
- The 46-edge load of a correction word is checked only in corr_hold,
  and the model does not order an error-clear packet that falls inside a
  `corr_ready` stall (no case has one).
- The gate wrapper's assertion does not judge an edge at which the test
  enable changes inside the cycle, such as a scan-mode reset released at
  a falling edge.
- No bench run discards a configuration word just before carrier K-1,
  where the latency is 18 cycles, so the bench would pass a third added
  pipeline stage at 20 cycles; only `make link-timing-probe` measures
  that case, and it judges nothing. The rules of `fft_ready` near K-1
  (words discarded there included), of the settle time's last edge, of
  `sample_ready`'s hold (a clear joined to an earlier one included) and
  of the edges at the status ports rest on that probe and on reading the
  RTL; no bench checks them. In the probe's joined clears only
  `sync_guard` and the correlator's period were compared with the later
  packet's setting, not the status outputs bit for bit.
- Coverage counts the branches with the reciprocal unit's unreachable
  downward correction excluded (an exhaustive unit run takes it for
  none).

## Using the repository

The test command that CI runs is:

    make ci

It runs three groups side by side: the sign-off command's source checks
(`lock`, `design`, `bench`, `coverage`, `mutants`) under both grades'
configurations; the grade's design description against `design.json`,
the reference model's tests with the correlator's lock-rate study and its
bar, the unit benches, every testbench case in the four-state simulator,
the testbench at 16 and 32 register-file entries, the workload from
random starts for seeds 1, 2, 8 and 12 (`make random-start-ci`) with its
broken-input test, and the stalls run on release 1.2's load condition
(`make stall-test`); and the flow through placement at the 150 MHz
grade's constraints with its floorplan checks, the equivalence proof of
the placed netlist, the early constraint check on the placed layout under
both configurations and the scan shift and four-state simulations. It
took 7.7 minutes alone in a fresh clone of the release commit 05548a0,
with an empty HOME, 6.2 minutes in a fresh clone of commit d3538f5 (run
r34) and 6.5 minutes in one of commit da8cc9d (run r37). In run r33
`make signoff` took 47 minutes and `make signoff-release` 21.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the
whole sign-off under both configurations side by side
(`signoff/oneseg_sync.toml` into `build/signoff/full` and
`signoff/oneseg_sync_150.toml` into `build/signoff/full_150`) and then
the project's own checks on the routed layout with the sign-off's
parasitics: the floorplan and adjacency check, the scan chains, the
four-state outputs after reset, the port-register clock window with its
listed offset, the timing with the metal fill, each clock gate's
flip-flops against the ungated mean with every enable and test enable
timed, the register-file paths at both
corners and both grades, the hand-off views with their read-in at each
grade, the footprint against release 1.0's, the workload from random
starts for seeds 1 to 20 (`make random-start`), and the tests that show
these checks failing on broken inputs. `make signoff-release` does the
same at the sign-off command's release bars, and `make handoff` writes
the hand-off views. The block is one flat level, so there is no
hierarchy to time flat.

`make decap-budget` sizes the decap beside each execution unit from its
busiest 64 cycles of the workload, traced on the RTL, and the sign-off's
power by instance, with release 1.1's decap as the floor; `make
decap-budget-test` shows it failing on broken inputs. `make clock-report`
prints the clock tree's buffers, insertion delay, each gate's arrival and
the gating checks of the last layout stage.

`make link-timing-probe` simulates the RTL in directed traffic and
prints the FFT link's edges around a burst's last carrier, the settle
time, every carrier's latency, the carriers in flight with `est_ready`
low, a packet's edges at the status ports and `sample_ready`'s hold at
correlator clears, single or joined to an earlier one; it judges
nothing. `make lock-draw` runs 192 streams
of the lock study's description with other seeds through the model at
every mode and guard.

`make power-table` sums the sign-off's power of the workload by unit and
class of cell, by register group with the share of cycles in which each
group is clocked and loaded, and by clock gate, into
`build/power/power_table.rst`. It reads the run in `SIGNOFF_OUT`
(`build/signoff/full` unless given), and `make power-table-test` shows it
failing on broken copies of that run's files.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench; unit benches in `tb/unit/`; the links' probe in `tb/probe/` |
| `model/` | reference model and test-case generator |
| `tests/` | generated test cases and the model's tests |
| `constraints/` | SDC of the functional mode at each grade and of the scan shift mode |
| `flow/` | layout flow scripts and settings by stage |
| `tools/` | the tool commands, synthesis script and tool versions |
| `scripts/` | the project's own checks and their helpers |
| `signoff/` | sign-off configurations of both grades and the locked limits |
| `designs/` | the 150 MHz grade's design description |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records, and the recorded sign-off figures (`signoff.csv`, written by `make signoff-record`) |

The project needs the installed `signoff` command, which is the project's
sign-off; only SIGNOFF PASS is signed off. The tools that run each step and
their versions are listed in `tools/README.rst`. Build output goes to
`build/`, which is never committed.
