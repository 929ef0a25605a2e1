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

![Routed layout, run r21 (release 1.2)](runs/r21_routed.png)

**Release 1.2** gates the clocks of the registers that idle (specification,
section 11.5; design review, section 9), with the function, latency,
ports, outline and pins of release 1.1. The sign-off's workload now draws
31.7 mW, against 66.5 mW in release 1.1 and the bar of 50.0 mW. Its RTL
is frozen at commit 7c4df44, on the power table of its first routed layout
(run r21a, 32.2 mW), and the release commit is 2869463. From a clean
checkout of that commit, `make signoff` and `make signoff-release` both
gave SIGNOFF PASS and every project check passed (run r22). The figures
below come from that run unless a row names another.

Release 1.1 stays at commit 6428581 (RTL 0239aa3, run r19), and release
1.0 at commit b737524 (RTL f1e5c5d, run r08). A clone carries no tags:
check out these commits by their hashes.

## Targets and results

The table gives every target of the customer's requirements against the
figure of run r22 (clean checkout of commit 2869463, `make signoff` and
`make signoff-release`), or of the run named, with release 1.1's (run r19)
beside it.

| Target | Requirement | Release 1.2 | Release 1.1 | Run |
|---|---|---|---|---|
| Power, sign-off's workload (12,532 cycles) | at most 50.0 mW, workload at most 12,600 cycles | 31.7 mW (flip-flops 14.28, clock tree 6.33, SRAMs 6.49) | 66.5 mW (39.71, 15.16, 6.49) | r22 |
| Flip-flops behind a clock gate | | 6,792 of 8,026 in 129 gates, clocked in 8.6% of cycles | 1,251 in 25 gates | r21d, `make power-table` |
| Doppler tracking, TU6 at 80 Hz, mode 3, 25 dB | follows 80 Hz | unchanged model and bit-exact RTL: -19.1 to -13.0 dB over a run | same | r10, model study |
| Mode-3 burst of 432 carriers accepted | 432 cycles | 432 | 432 | r22, bench workload |
| Estimate latency, worst carrier | at most 20 cycles | 16 (17 with a discarded word inside a burst) | 16 (17) | r22, bench and gatesim |
| Bit-exact against the reference model | every run | 12 of 12 runs, RTL and both netlists | 12 of 12 | r22, bench and gatesim |
| Register-file depth | 16 to 32, one carrier per cycle | 16; tracker unit bench at 16, 24 and 32 | 16 | tracker unit bench |
| Register file borders the execution units | one region beside them | 0.0 um from the complex multiplier and the reciprocal unit, 9.6 and 11.3 um from the two multiply-accumulate units (bound 147 um) | 0.0 um | r22, floorplan check |
| Setup, slow corner, OCV, 0.22 ns uncertainty | met at 7.27 ns; at least release 1.0's +0.148 ns | +0.290 ns (output `sync_error[0]`) | +0.252 ns | r22 |
| Hold, fast corner, 0.05 ns uncertainty | met; at least release 1.0's +0.040 ns | +0.071 ns (scan path from `fft_ready`'s register to its chain neighbour, both modes) | +0.118 ns | r22 |
| Gating checks, 129 gates | met at both corners in both modes | +0.836 ns setup (slow), +0.260 ns hold (fast), none untimed; gated flops' means within -0.091 to +0.098 ns of the ungated mean | | r21, `make clock-gates` |
| Scan shift at 25 MHz | setup and hold met | +18.57 ns setup, +0.071 ns hold | +18.28, +0.120 ns | r22 |
| Clock insertion delay, slow corner | | 1.648 ns; port registers within 0.330 ns of their mean, port skew 0.322 ns (limit 0.5 ns) | 1.497 ns, 0.155 ns | r22 |
| Outline and pins | release 1.0's site | die 1,892.16 x 1,183.14 um, 222 pins and 270 pin shapes equal to release 1.0's LEF (`make footprint-check`) | equal | r22 |
| Starting utilization | 53% at the outline's freeze | 51.7% in the fixed outline (62.7% routed) | 55.5% (65.7% routed) | r22 |
| Static IR drop | at most 3% per rail (0.5% for the macro) | 0.113% VDD, 0.088% VSS (1.35 mV) | 0.176% VDD, 0.197% VSS | r22 |
| Decap | busiest window, release 1.1's as floor | 20,393 cells, 724 pF | 11,100 cells | r21, `make decap-budget` |
| DRC (extra rules included), LVS, antennas | clean | 0, clean, 0 | 0, clean, 0 | r22 |
| Cells | about 32,000 | 45,981 (synthesis 47,863) logic cells | 54,928 | r22 |
| Coverage, mutants | at least release 1.1's | 99.2% lines, 98.8% branches (one unreachable branch excluded); 28 of 30, control 18 of 20 | 99.0% lines, 98.7% branches; 29 of 30, 17 of 20 | r22 |

## Closed and open

Closed in release 1.2:

- The workload's power is 31.7 mW against the bar of 50.0 mW. The
  sign-off's power by instance of release 1.1 was summed by unit and class
  and by register group with its load rate (`make power-table`,
  specification section 11.2), which chose the groups and gave the
  smallest group worth a gate (four flip-flops, section 11.4).
- Review findings P1 to P5 of the power plan (design review, section 9):
  the decap comes from each unit's busiest 64 cycles with release 1.1's
  as floor (20,393 cells); every group with a load condition is gated by
  that condition in place of its hold multiplexer, and the mutant check
  ran on the first gated RTL (run r20); the SRAM selects are kept; the
  power stands by unit and class before and after (section 11.6); the
  gated subtrees are balanced, each gate's arrival is reported (`make
  clock-report`) and checked (`make clock-gates`).
- The sign-off's proof could not read register arrays written from
  several gated clocks; each element is now a register of its own (run
  r20).
- Mutant 13 (a bit of the correction loops' spare word) changes an
  output only when correction words are dropped, which no run of the
  frozen testbench does; a new unit bench of the correction loops catches
  it, and `make unit-benches` runs every unit bench in CI.
- The routed ECO climbs the tree for `fft_ready`'s register until its port
  has 0.3 ns (0.446 ns earlier), with a hold floor of 0.07 ns of its own,
  since the limiting hold is a scan path (specification, section 10.6).

Open:

- The frozen testbench drops no correction word, so it cannot catch
  mutant 13; a run that holds `corr_ready` low across three correction
  words would (design review, section 5). Mutant 104 (`head_valid` in the
  tracker's `predict_only`) changes no output, but the sign-off's proof
  cuts the state memories out and counts it as a survivor; mutants 20
  and 95 are release 1.1's survivors 22 and 97.
- From a random start, the gated RTL fails the frozen workload run in the
  simulator with two of ten seeds, because a register behind a closed
  gate sees no edge while the internal reset starts low. The sign-off's
  gate-level runs from three random starts and from all ones pass.
- Coverage counts 98.8% of branches with the reciprocal unit's
  unreachable downward correction excluded (an exhaustive unit run takes
  it for none); without the exclusion it is 98.66%, as in release 1.1,
  over 78 fewer branches.
- Hold is thinner than in release 1.1 (+0.071 ns against +0.118 ns), on the
  scan path that the ECO's advance of `fft_ready` shortens; it stays
  above release 1.0's +0.040 ns.
- The block's own decap (724 pF) still cannot hold a 60 mV droop over the
  first 2 ns after the edge alone; the chip's on-die capacitance must
  supply the rest (specification, section 11.1). No dynamic drop analysis
  was run.
- The routed ECO judges hold for a joined net on the extracted wires
  from before the change; only the final report and the sign-off time
  the rerouted layout, and neither found a hold path under +0.071 ns.
- The FFT ports' buffers lie just outside the FFT port region, 60 to 110
  um from their pins (run r18c).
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
  are black boxes in DRC and LVS, and 471 of 25,314 compare points of the
  sign-off's RTL comparison rest on random cycles, not on a proof.
- CI (`make ci`, `.ci/run` with an empty HOME) passed in a fresh clone of
  the release commit 2869463 in 28 minutes, beside the release run's
  sign-off on the same machine.

## Using the repository

The test command that CI runs is:

    make ci

It runs the sign-off command's source checks (`lock`, `design`, `bench`,
`coverage`, `mutants`), the reference model's tests with the correlator's
lock-rate study and its bar, the unit benches (`make unit-benches`), every
testbench case in the four-state simulator, the testbench at 16 and 32
register-file entries, the flow through placement with its floorplan
checks, the equivalence proof of the placed netlist and the early
constraint check on the placed layout, with the scan shift and four-state
simulations. It took 28 minutes in a fresh
clone of commit 2869463, beside a whole sign-off on the same machine.

`make signoff` rebuilds everything from a clean checkout to GDS, runs the
whole sign-off and then the project's own checks of the targets that the
sign-off does not measure: the floorplan and adjacency check, the scan
chains, the four-state outputs after reset, the port-register clock window,
each clock gate's flip-flops against the ungated mean with every gating
check timed and met (`make clock-gates`), the register-file paths at both
corners, and the hand-off views with their
read-in (`make handoff`, `make handoff-check`) and the footprint against
release 1.0's (`make footprint-check`), each routed-layout check with its
broken-input test. `make signoff-release` does the same at the
sign-off command's release bars. The block is one flat level, so there is
no hierarchy to time flat.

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
| `scripts/` | floorplan, cell-count and depth-regression checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records, and the recorded sign-off figures (`signoff.csv`, written by `make signoff-record`) |

The project needs the installed `signoff` command, which is the project's
sign-off; only SIGNOFF PASS is signed off. The tools that run each step and
their versions are listed in `tools/README.rst`. Build output goes to
`build/`, which is never committed.
