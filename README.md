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

![Routed layout, run r21 (release 1.2; the release 1.3 ECO reroutes two of its nets)](runs/r21_routed.png)

**Release 1.3** keeps the newest correction word: a word that finds both
entries of the correction buffer full replaces the spare entry, so after
`corr_ready` has been low across three or more words the front end
receives the first of them and then the newest (specification, section
5.2; interface description, section 3.5; design review, section 10).
It is a metal-only ECO on release 1.2's routed database: one input pin of
one cell moves between two existing nets, and two nets are routed again,
with no cell added, removed or moved (specification, section 10.7; run
r23). The release commit is 099ca7e and its base is release 1.2's commit
2869463, whose RTL, constraints and layout scripts are unchanged. From a
clean checkout of 099ca7e, `make signoff` and `make signoff-release`
rebuilt release 1.2 and the ECO and gave SIGNOFF PASS for both
configurations, and every project check on the ECO's layout passed (run
r24). The figures below come from that run unless a row names another.

Release 1.2 (release commit 2869463, RTL frozen at 7c4df44, run r22)
gates the clocks of the registers that idle (specification, section
11.5) and draws 31.7 mW on the sign-off's workload against 66.5 mW in
release 1.1. Release 1.1 stays at commit 6428581 (RTL 0239aa3, run r19),
and release 1.0 at commit b737524 (RTL f1e5c5d, run r08). A clone carries
no tags: check out these commits by their hashes.

## Targets and results

The table gives every target of the customer's requirements against the
figure of run r24 (clean checkout of commit 099ca7e, `make signoff` and
`make signoff-release`, the ECO's configuration and layout), or of the run
named, with release 1.2's (run r22) beside it.

| Target | Requirement | Release 1.3 (ECO) | Release 1.2 | Run |
|---|---|---|---|---|
| Correction word into a full buffer | newest word kept, `sync_error[2]` set | replaces the spare; stalls run with corr_hold passes, fails on release 1.2's correction loops | dropped, older words kept | r24, bench and gatesim; `make eco-stall-test` |
| ECO size | metal-only where the netlist allows | 0 cells added, removed, resized or moved, 2 nets rerouted on Metal1 to Metal3; placement, clock tree, pins, base layers unchanged | | r24, frozen check |
| Frozen rebuild | release 1.2's final DEF | identical by checksum (sha256 5547759309...) | | r24 |
| Power, sign-off's workload (12,532 cycles) | at most 50.0 mW, workload at most 12,600 cycles | 31.7 mW | 31.7 mW (flip-flops 14.28, clock tree 6.33, SRAMs 6.49) | r24 |
| Mode-3 burst of 432 carriers accepted | 432 cycles | 432 | 432 | r24, bench workload |
| Estimate latency, worst carrier | at most 20 cycles | 16 (17 with a discarded word inside a burst) | 16 (17) | r24, bench and gatesim |
| Bit-exact against the reference model | every run | 12 of 12 runs, RTL and both netlists | 12 of 12 | r24, bench and gatesim |
| Doppler tracking, TU6 at 80 Hz, mode 3, 25 dB | follows 80 Hz | unchanged model and bit-exact RTL: -19.1 to -13.0 dB over a run | same | r10, model study |
| Register-file depth | 16 to 32, one carrier per cycle | 16; tracker unit bench at 16, 24 and 32 | 16 | tracker unit bench |
| Register file borders the execution units | one region beside them | 0.0 um from the complex multiplier and the reciprocal unit, 9.6 and 11.3 um from the two multiply-accumulate units (bound 147 um) | same | r24, floorplan check |
| Setup, slow corner, OCV, 0.22 ns uncertainty | met at 7.27 ns; within a few ps of release 1.2's | +0.290 ns (output `sync_error[0]`) | +0.290 ns | r24 |
| Hold, fast corner, 0.05 ns uncertainty | met; within a few ps of release 1.2's | +0.071 ns (scan path from `fft_ready`'s register to its chain neighbour, both modes) | +0.071 ns | r24 |
| Gating checks, 129 gates | met at both corners in both modes | +0.836 ns setup (slow), +0.260 ns hold (fast), none untimed | same | r24, `make clock-gates` |
| Scan shift at 25 MHz | setup and hold met | +18.57 ns setup, +0.071 ns hold | same | r24 |
| Clock insertion delay, slow corner | | 1.648 ns; port skew 0.322 ns (limit 0.5 ns) | same | r24 |
| Outline and pins | release 1.0's site | die 1,892.16 x 1,183.14 um, 222 pins and 270 pin shapes equal to release 1.0's LEF (`make footprint-check`) | equal | r24 |
| Starting utilization | 53% at the outline's freeze | 51.7% in the fixed outline (62.7% routed) | same | r22 |
| Static IR drop | at most 3% per rail (0.5% for the macro) | 0.113% VDD, 0.088% VSS | same | r24 |
| Decap | busiest window, release 1.1's as floor | 20,393 cells, 724 pF | same | r21, `make decap-budget` |
| DRC (extra rules included), LVS, antennas | clean | 0, clean, 0 | 0, clean, 0 | r24 |
| Cells | about 32,000 | 46,079 logic cells counted by the ECO's configuration, 45,981 by release 1.2's, on the same placed cells (synthesis of the patched copy 47,984) | 45,981 (synthesis 47,863) | r24 |
| Coverage, mutants | at least release 1.2's | 99.9% lines, 99.7% branches; 29 of 30, control 18 of 20 | 99.2%, 98.8%; 28 of 30, 18 of 20 | r24 |

## Closed and open

Closed in release 1.3:

- The correction buffer keeps the newest word, as an ECO on release 1.2's
  rebuilt routed database: `make` rebuilds release 1.2 from its unchanged
  sources with the same final DEF, applies `eco/newest_word.patch` to a
  copy under `build/eco`, synthesizes the copy for the equivalence check
  and rewires the database with `eco/newest_word.tcl`. The ECO has its
  own sign-off configuration (`signoff/oneseg_sync_eco.toml`) with the
  same limits and modes, a frozen check from release 1.2's final DEF and
  goals on its size.
- Review findings E1 to E5 (design review, section 10): the stall is a
  case of the existing stalls run, counted in bursts; both unit benches
  of the old rule expect the newest word; unit benches run on RTL and the
  netlist is covered at gate level and by equivalence; the frozen check
  starts from the rebuilt DEF; the rewire gives the new function in every
  state.
- Mutant 13 of release 1.2 (the spare word) now falls to the proof under
  the new rule, and the ECO configuration catches 29 of 30 mutants.

Closed in release 1.2: the workload's power (31.7 mW against 50.0 mW) by
clock gating, review findings P1 to P5 (design review, section 9), and
the routed ECO's climb for `fft_ready`'s register (specification,
section 10.6).

Open:

- Release 1.2's frozen testbench drops no correction word, so release
  1.2's configuration still cannot catch its mutant 13 (design review,
  section 5); release 1.3's stalls run holds `corr_ready` low across up to
  four words. Mutant 104 (`head_valid` in the tracker's `predict_only`)
  changes no output, but the sign-off's proof cuts the state memories out
  and counts it as a survivor; mutants 20 and 95 are release 1.1's
  survivors 22 and 97.
- From a random start, the gated RTL fails the frozen workload run in the
  simulator with two of ten seeds, because a register behind a closed
  gate sees no edge while the internal reset starts low. The sign-off's
  gate-level runs from three random starts and from all ones pass.
- Coverage counts the branches with the reciprocal unit's unreachable
  downward correction excluded (an exhaustive unit run takes it for
  none): 99.7% in release 1.3's configuration and 98.8% in release 1.2's
  (98.66% there without the exclusion).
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
  are black boxes in DRC and LVS, and 475 of 25,314 compare points of the
  ECO configuration's RTL comparison (471 in release 1.2's) rest on random
  cycles, not on a proof.
- The 46-edge load of a correction word is checked only in corr_hold,
  and the model does not order an error-clear packet that falls inside a
  `corr_ready` stall (no case has one).
- The hand-off views of release 1.3 are written from the ECO's database;
  their timing equals release 1.2's at sign-off, but the chip must still
  replace every view.

## Using the repository

The test command that CI runs is:

    make ci

It runs four groups side by side: the sign-off command's source checks
(`lock`, `design`, `bench`, `coverage`, `mutants`) of release 1.2; the
same checks of release 1.3's patched copy (`make eco-source`), with the
stalls run shown failing on release 1.2's correction loops (`make
eco-stall-test`) and the copy's model tests and unit benches; the
reference model's tests with the correlator's lock-rate study and its
bar, the unit benches, every testbench case in the four-state simulator
and the testbench at 16 and 32 register-file entries; and the flow
through placement with its floorplan checks, the equivalence proof of the
placed netlist, the early constraint check on the placed layout and the
scan shift and four-state simulations. It took 14 minutes alone in a
fresh clone of commit 584f3af, with an empty HOME (the release commit
099ca7e adds only the integration notes); nothing was moved out of it to
`make signoff`. In run r24 `make signoff` took 123 minutes and `make
signoff-release` 51.

`make signoff` rebuilds release 1.2 from a clean checkout to GDS, builds
the ECO (`make eco-build`: the patched copy, its synthesis, the rewired
layout, its reports and GDS), runs the whole sign-off of both
configurations (`signoff/oneseg_sync.toml` and
`signoff/oneseg_sync_eco.toml`) and then the project's own checks on the
ECO's layout with the ECO's sign-off parasitics (`make eco-checks`): the
floorplan and adjacency check, the scan chains, the four-state outputs
after reset, the port-register clock window, each clock gate's
flip-flops against the ungated mean with every gating check timed and met,
the register-file paths at both corners, the hand-off views with their
read-in, and the footprint against release 1.0's, each with its
broken-input test. `make signoff-release` does the same at the sign-off
command's release bars. `make eco-handoff` writes release 1.3's hand-off
views, `make eco-picture` draws the rewired nets. The block is one flat
level, so there is no hierarchy to time flat.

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
| `signoff/` | sign-off configurations of release 1.2 and of the ECO, locked limits and open items |
| `eco/` | release 1.3's patch of the sources, the ECO script and its picture |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records, and the recorded sign-off figures (`signoff.csv`, written by `make signoff-record`) |

The project needs the installed `signoff` command, which is the project's
sign-off; only SIGNOFF PASS is signed off. The tools that run each step and
their versions are listed in `tools/README.rst`. Build output goes to
`build/`, which is never committed.
