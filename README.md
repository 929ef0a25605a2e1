<!-- ------------------------------------------------------------
     README.md: oneseg_sync macro overview and status
     ------------------------------------------------------------ -->

# oneseg_sync

oneseg_sync is the OFDM synchronizer and Doppler-tracking channel estimator
of a handheld ISDB-T one-segment receiver, built as one flat hard macro in
IHP SG13G2 at 137.5 MHz (7.27 ns). It takes time-domain samples from the
front-end decimator and the FFT's carriers (2 x 12 bits, modes 1 to 3, all
four guard ratios). A cyclic-prefix correlator finds symbol timing and the
fractional frequency offset, a TMCC/AC1 phase-slope estimator drives the
carrier-frequency and sampling-clock PI loops, and a second-order tracker
per scattered-pilot position, with a frequency interpolator, puts a channel
estimate beside every carrier. The block holds five kit SRAMs and a 16-entry
standard-cell register file with four read and two write ports.

![Routed layout, run r25 (release 1.4)](runs/r25_routed.png)

**Release 1.4** is the block's next full layout, in release 1.0's
footprint, with two changes from release 1.3. The correction buffer's
rule of release 1.3, which keeps the newest correction word, is now part
of the RTL (specification, sections 5.2 and 10.7), and every clock gate
is open while the internal reset is asserted, so that a register behind
a gate leaves reset as in silicon from any start state (specification,
sections 7 and 8). The RTL was frozen at commit 007b9ca, and the release
commit is 2198014. From a clean checkout of it, `make signoff` rebuilt
the layout with the final DEF of run r25 and gave SIGNOFF PASS with every
project check passed, and `make signoff-release` did the same at the
sign-off command's release bars (run r26). The figures below come from run r25, the
whole sign-off of that same layout at commit f82be38, and equal run
r26's, unless a row names another run.

Release 1.3 (commit 099ca7e, run r24) was a metal-only ECO on release
1.2's routed layout and stays buildable at its own commit. Release 1.2
(release commit 2869463, RTL frozen at 7c4df44, run r22) gates the clocks
of the registers that idle and draws 31.7 mW on the sign-off's workload
against 66.5 mW in release 1.1. Release 1.1 stays at commit 6428581 (RTL
0239aa3, run r19), and release 1.0 at commit b737524 (RTL f1e5c5d, run
r08). A clone carries no tags: check out these commits by their hashes.

## Targets and results

The table gives every target of the customer's requirements against the
figure of run r25, or of the run named, with release 1.3's (run r24)
beside it.

| Target | Requirement | Release 1.4 | Release 1.3 | Run |
|---|---|---|---|---|
| Gates during reset | a register behind a gate leaves reset as in silicon | every gate open while the internal reset is low; workload from random starts passes for seeds 1 to 20, release 1.3's RTL fails 6 of them | gates follow their enables; 2 of 10 seeds failed (run r20) | r25, `make random-start` |
| Correction word into a full buffer | newest word kept, `sync_error[2]` set | replaces the spare, by the RTL; stalls run passes, fails on release 1.2's load condition | the same, by a metal-only ECO | r25, bench and gatesim; `make stall-test` |
| Power, sign-off's workload (12,532 cycles) | at most 50.0 mW, workload at most 12,600 cycles; within 0.5 mW of release 1.3 | 32.02 mW (flip-flops 14.35, clock tree 6.56, SRAMs 6.49) | 31.73 mW | r25 |
| Mode-3 burst of 432 carriers accepted | 432 cycles | 432 | 432 | r25, bench workload |
| Estimate latency, worst carrier | at most 20 cycles | 16 (17 with a discarded word inside a burst) | 16 (17) | r25, bench and gatesim |
| Bit-exact against the reference model | every run | 12 of 12 runs, RTL and both netlists | 12 of 12 | r25, bench and gatesim |
| Doppler tracking, TU6 at 80 Hz, mode 3, 25 dB | follows 80 Hz | unchanged model and bit-exact RTL: -19.1 to -13.0 dB over a run | same | r10, model study |
| Register-file depth | 16 to 32, one carrier per cycle | 16; tracker unit bench at 16, 24 and 32 | 16 | tracker unit bench |
| Register file borders the execution units | one region beside them | 0.0 um from the complex multiplier and the reciprocal unit, 40.7 and 66.8 um from the two multiply-accumulate units (bound 147 um) | 0.0, 0.0, 9.6 and 11.3 um | r25, floorplan check |
| Setup, slow corner, OCV, 0.22 ns uncertainty | met at 7.27 ns | +0.206 ns (output `fft_ready`) | +0.290 ns | r25 |
| Hold, fast corner, 0.05 ns uncertainty | met | +0.073 ns (both modes) | +0.071 ns | r25 |
| Gating checks, 129 gates | met at both corners in both modes | enables +0.831 ns setup, +0.243 ns hold; test enables +1.284 ns or more in the functional mode, held at 1 in the shift mode | enables +0.836, +0.260 ns; test enables constant | r25, `make clock-gates` |
| Scan shift at 25 MHz | setup and hold met | +18.36 ns setup, +0.073 ns hold | +18.57, +0.071 ns | r25 |
| Clock insertion delay, slow corner | | 1.754 ns; port skew 0.337 ns (limit 0.5 ns), slew 64.6 ps (limit 150 ps) | 1.648 ns; 0.322 ns, 68.6 ps | r25 |
| Outline and pins | release 1.0's site | die 1,892.16 x 1,183.14 um, 222 pins and 270 pin shapes equal to release 1.0's LEF (`make footprint-check`) | equal | r25 |
| Starting utilization | 53% at the outline's freeze | 51.8% in the fixed outline (62.4% routed) | 51.7% (62.7% routed) | r25 |
| Static IR drop | at most 3% per rail (0.5% for the macro) | 0.120% VDD, 0.114% VSS | 0.113%, 0.088% | r25 |
| Decap | busiest window, release 1.1's as floor | release 1.2's budget, all 20,393 cells (724 pF) placed anew | same | r25, route stage; budget r21, `make decap-budget` |
| DRC (extra rules included), LVS, antennas | clean | 0, clean, 0 | 0, clean, 0 | r25 |
| Cells | about 32,000 | 46,256 logic cells (synthesis 48,083) | 46,079 (synthesis 47,984) | r25 |
| Coverage, mutants | at least release 1.3's | 99.9% lines, 99.7% branches; 28 of 30, control 18 of 20 | 99.9%, 99.7%; 29 of 30, 18 of 20 | r25 |

## Closed and open

Closed in release 1.4:

- Release 1.3's correction buffer is in the main sources (RTL, reference
  model, benches and the corr_hold case). Every run, case and check of
  release 1.3's patched testbench passes bit-exact on the new RTL, and
  `make stall-test` shows the stalls run failing on release 1.2's load
  condition and no other run failing. The patch, the ECO script, its
  sign-off configuration and its make rules have left the tree.
- Every clock gate's test enable is `scan_en | ~reset_n`, formed beside
  the reset synchronizer. The workload from a random start of every
  register passes bit-exact for seeds 1 to 20 (`make random-start`); on
  release 1.3's RTL seeds 2, 8, 11, 12, 14 and 15 fail (run r25), and
  `make random-start-test` shows the check failing on release 1.3's test
  enable and on a gate whose test enable is ignored. Two RTL assertions,
  at the top level beside the reset synchronizer and in the gate wrapper,
  hold the gates open at every edge with the internal reset low, in every
  testbench run. `make clock-gates` times every gate's test enable in the
  functional mode at both corners and holds it at 1 in the shift mode.
- Review findings R1 to R5 (design review, section 11): the lock holds
  only the limits during this release, the layout has no spare cells, and
  the gate assertions sit in the RTL with the random starts as the
  project's own script.
- The new layout's clock tree is built with a slew aim of 0.10 ns at the
  register pins, which brought the workload's power back to within 0.5 mW
  of release 1.3's (run r25).

Open:

- Mutants: 28 of 30 over all modules, one below release 1.3's 29 of 30.
  The new survivor (14, a gate's test enable inverted) changes no
  functional output and passed every testbench run and twenty random
  starts, but no testbench run can catch it (design review, section 5).
  Mutants 21, 95 and 104 are release 1.3's survivors 20, 95 and 104.
- Setup is thinner than release 1.3's (+0.206 ns against +0.290 ns, at
  the `fft_ready` output). The outputs' budgets count from the clock pin,
  and the new tree's insertion delay is 0.11 ns later (1.754 ns against
  1.648 ns), the price of its slew aim. Hold is +0.073 ns, still thinner
  than release 1.1's +0.118 ns.
- The workload draws 0.30 mW more than release 1.3, mostly in the clock
  tree (specification, section 11.7).
- The gate wrapper's assertion does not judge an edge at which the test
  enable changes inside the cycle, such as a scan-mode reset released at
  a falling edge. Run r20's draw of its random-start seeds was not
  recorded, so its seeds 1 and 12 are not this script's; here release
  1.3's RTL fails seeds 2, 8, 11, 12, 14 and 15 and passes seed 1.
- Coverage counts the branches with the reciprocal unit's unreachable
  downward correction excluded (an exhaustive unit run takes it for
  none).
- The block's own decap (724 pF) still cannot hold a 60 mV droop over the
  first 2 ns after the edge alone; the chip's on-die capacitance must
  supply the rest (specification, section 11.1). No dynamic drop analysis
  was run.
- The routed ECO of hold buffers and the `fft_ready` register judges hold
  for a joined net on the extracted wires from before the change; only
  the final report and the sign-off time the rerouted layout.
- The FFT ports' buffers lay just outside the FFT port region, 60 to 110
  um from their pins, in run r18c; this layout was not measured for it.
- With the observation, TU6 at an RMS of 0.6 reaches only -14.9 to -13.0
  dB at 25 dB, because fading peaks clip at the FFT port's full scale.
- While locked, `sync_frequency` spreads by up to 3,817 LSB of its mean
  (mode 3, guard 1/32), within the bounds of 2,048, 3,072 and 4,096 LSB
  per mode.
- The cell count is about 1.4 times the plan's estimate of 32,000.
- `scan_mode` has no arc in the Liberty models: it is a static input that
  the chip sets only with the clock stopped (integration notes, section
  7.3).
- The metal density rules were not run on the macro alone, the kit SRAMs
  are black boxes in DRC and LVS, and 474 of 25,314 compare points of the
  RTL comparison rest on random cycles, not on a proof.
- The 46-edge load of a correction word is checked only in corr_hold,
  and the model does not order an error-clear packet that falls inside a
  `corr_ready` stall (no case has one).

## Using the repository

The test command that CI runs is:

    make ci

It runs three groups side by side: the sign-off command's source checks
(`lock`, `design`, `bench`, `coverage`, `mutants`); the reference model's
tests with the correlator's lock-rate study and its bar, the unit
benches, every testbench case in the four-state simulator, the testbench
at 16 and 32 register-file entries, the workload from random starts for
seeds 1, 2, 8 and 12 (`make random-start-ci`) with its broken-input test,
and the stalls run on release 1.2's load condition (`make stall-test`);
and the flow through placement with its floorplan checks, the
equivalence proof of the placed netlist, the early constraint check on
the placed layout and the scan shift and four-state simulations. It took
15 minutes alone in a fresh clone of commit afdc49c, with an empty HOME
(the release commit adds only this README's text). In run r26 `make
signoff` took 65 minutes and `make signoff-release` 27.

`make signoff` rebuilds the block from a clean checkout to GDS, runs the
whole sign-off (`signoff/oneseg_sync.toml`) and then the project's own
checks on the routed layout with the sign-off's parasitics: the
floorplan and adjacency check, the scan chains, the four-state outputs
after reset, the port-register clock window, each clock gate's
flip-flops against the ungated mean with every enable and test enable
timed, the register-file paths at both corners, the hand-off views with
their read-in, the footprint against release 1.0's, the workload from
random starts for seeds 1 to 20 (`make random-start`), and the tests that
show these checks failing on broken inputs. `make signoff-release` does
the same at the sign-off command's release bars, and `make handoff`
writes the hand-off views. The block is one flat level, so there is no
hierarchy to time flat.

`make decap-budget` sizes the decap beside each execution unit from its
busiest 64 cycles of the workload, traced on the RTL, and the sign-off's
power by instance, with release 1.1's decap as the floor; `make
decap-budget-test` shows it failing on broken inputs. `make clock-report`
prints the clock tree's buffers, insertion delay, each gate's arrival and
the gating checks of the last layout stage.

`make power-table` sums the sign-off's power of the workload by unit and
class of cell, by register group with the share of cycles in which each
group is clocked and loaded, and by clock gate, into
`build/power/power_table.rst`. It reads the run in `SIGNOFF_OUT`
(`build/signoff/full` unless given), and `make power-table-test` shows it
failing on broken copies of that run's files.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench; unit benches in `tb/unit/` |
| `model/` | reference model and test-case generator |
| `tests/` | generated test cases and the model's tests |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | layout flow scripts and settings by stage |
| `tools/` | the tool commands, synthesis script and tool versions |
| `scripts/` | the project's own checks and their helpers |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records, and the recorded sign-off figures (`signoff.csv`, written by `make signoff-record`) |

The project needs the installed `signoff` command, which is the project's
sign-off; only SIGNOFF PASS is signed off. The tools that run each step and
their versions are listed in `tools/README.rst`. Build output goes to
`build/`, which is never committed.
