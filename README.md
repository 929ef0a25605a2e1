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

![Routed layout, run r18 (release 1.1)](runs/r18_routed.png)

**Release 1.1** adds to the Doppler tracker a second observation from the
pilots of the same symbol (specification, section 3.3; design review,
section 8), which takes TU6 fading at 80 Hz in mode 3 from about -3 dB to
-19 to -13 dB. Its RTL is frozen at commit 0239aa3, and the release commit
is 6428581 (tag `v1.1`). From a clean checkout of that commit, `make
signoff` and `make signoff-release` both gave SIGNOFF PASS (30 checks) and
every project check passed, the footprint check included: the outline,
the 222 signal pins and the TopMetal1 supply pins equal release 1.0's, so
the chip places release 1.1 into the same site (run r19). The figures
below come from that run unless a row names another.

Release 1.0 stays at commit b737524 (tag `v1.0`, run r08, RTL f1e5c5d).

## Targets and results

The table gives every target of the customer's requirements against the
figure of run r19 (clean checkout of commit 6428581, `make signoff` and
`make signoff-release`), or of the run named. Release 1.0's figure (run
r08) is given beside it.

| Target | Requirement | Release 1.1 | Release 1.0 | Run |
|---|---|---|---|---|
| Doppler tracking, TU6 at 80 Hz, mode 3, 25 dB | follows 80 Hz | -19.1 to -13.0 dB over a run, -18.2 to -10.6 dB worst 100 symbols (bars -9 and -7 dB) | -4.6 to -3.0 and -4.0 to -2.0 dB | r10, model study |
| Mode-3 burst of 432 carriers accepted | 432 cycles | 432 | 432 | r19, bench workload |
| Estimate latency, worst carrier | at most 20 cycles | 16 (17 with a discarded word inside a burst) | 16 (17) | r19, bench and gatesim |
| Bit-exact against the reference model | every run | 12 of 12 runs (14 cases), RTL and both netlists | 12 of 12 | r19, bench and gatesim |
| Register-file depth | 16 to 32, one carrier per cycle | 16; tracker unit bench at 16, 24 and 32 | 16 | tracker unit bench |
| Register file borders the execution units | one region beside them | 0.0 um from all four units, against 147 um | 0.0 to 75.6 um | r19, floorplan check |
| Setup, slow corner, OCV, 0.22 ns uncertainty | met at 7.27 ns | +0.252 ns (at `fft_ready`) | +0.148 ns | r19 |
| Hold, fast corner, 0.05 ns uncertainty | met | +0.118 ns | +0.040 ns | r19 |
| Scan shift at 25 MHz | setup and hold met | +18.28 ns setup, +0.120 ns hold | +17.39, +0.079 ns | r19 |
| Clock insertion delay, slow corner | | 1.497 ns; port registers within 155 ps of their mean (limit 500 ps) | 1.414 ns | r19 |
| Outline and pins | fixed at RTL freeze; release 1.1 in release 1.0's site | die 1,892.16 x 1,183.14 um, 222 pins and 270 pin shapes equal to release 1.0's LEF (`make footprint-check`) | | r19 |
| Starting utilization | 53% at the outline's freeze | 55.5% in the fixed outline (65.7% placed and routed) | 53.5% | r19 |
| Static IR drop | at most 3% per rail (0.5% for the macro) | 0.176% VDD, 0.197% VSS (2.37 mV) | 0.113%, 0.130% | r19 |
| DRC (extra rules included), LVS, antennas | clean | 0, clean, 0 | 0, clean, 0 | r19 |
| Power, workload | | 66.5 mW | 62.8 mW | r19 |
| Cells | about 32,000 | 54,928 logic cells | 51,565 | r19 |
| Coverage, mutants | | 99.0% lines, 98.7% branches; 29 of 30, control 17 of 20 | 98.8%, 98.5%; 29/30, 17/20 | r19 |

## Closed and open

Closed in release 1.1:

- Design review finding W0: the tracker's estimate between a position's
  pilots was a prediction in time alone. A second observation from the
  nearest pilot below in the same symbol, weighted by a level from the
  pilots' relative innovation less their spread, meets every bar of the
  model's tracking study in mode 3 at every guard and at data RMS 0.1, 0.3
  and 0.6 (run r10). The state h, w, P stays release 1.0's bit for bit.
- An independent reading of the changed sections found W1 to W9 (one
  serious: noise alone raised the level on static channels below 17 dB);
  each is fixed with its test (design review, section 8).
- The RTL (frozen at 0239aa3) passes the bench bit-exact in twelve runs
  with two new cases (tu6 in mode 3, tu6m2 in mode 2 with every tracker
  level), the tracker unit bench at 16, 24 and 32 entries, the mutant
  check and coverage.
- The bench now checks the locked frequency against bursts on data in
  modes 2 and 3 as well as 1, and a stream that slips with blocks of four
  periods.
- The flow scales its wire capacitance per corner as the sign-off does
  (1.12 slow, 0.88 fast); `make slack-correlation` compares the flow's final
  slack with the sign-off's endpoint by endpoint, and the repair margins
  come from it (runs r09 and r12).
- Decap is placed before detailed routing beside the register file, the
  execution units and the clock tree's root, and DRC stays clean with the
  extra rules, rule M1.b included (runs r11 and r19; specification, section
  11.1).
- `carrier_input` sits in a region beside the FFT pins, and the complex
  multiplier and the reciprocal unit have fences of their own against the
  register file (run r12).
- Pins: the flow places every signal pin at its release 1.0 position from
  `flow/footprint.txt`, and `make footprint-check` compares the hand-off
  LEF with release 1.0's (runs r17 and r19).
- A routed ECO stage (`make eco`, specification section 10.6) takes out
  hold buffers that estimates had added beyond need on late paths (66 of
  them, those of the FFT inputs among them) and gives `fft_ready`'s register its
  clock one tree level earlier: sign-off setup rose from +0.094 to
  +0.252 ns with hold at +0.118 ns (run r18), above release 1.0's margins.

Open:

- The ECO judges hold for a joined net on the extracted wires from before
  the change; only the final report and the sign-off time the rerouted
  layout, and neither found a hold path under +0.118 ns (runs r18, r19).
- The FFT ports' buffers lie just outside the FFT port region, 60 to 110 um
  from their pins, because the legalizer keeps cells of no group out of a
  region. Putting them into the region's group changed the clock tree and
  cost 0.15 ns (run r18c), so it was not kept.
- The starting utilization is 55.5% in the fixed outline, 2.5 points over
  the requirement's 53%, because this release keeps release 1.0's site.
  The floorplan check holds a fixed outline to 3 points instead of 2.
- The block's decap (432 pF in run r11) cannot hold a 60 mV droop over the
  first 2 ns after the edge alone; the chip's on-die capacitance must
  supply the rest (specification, section 11.1). The static drop rose from
  0.113% to about 0.2% with the decap, a modelling effect of the added cell
  pins that was not proved.
- With the observation, TU6 at an RMS of 0.6 reaches only -14.9 to -13.0
  dB at 25 dB, because fading peaks clip at the FFT port's full scale; at
  10 dB TU6 is -12.7 to -10.5 dB. In mode 1 the observation adds about
  1 dB, since the prediction alone already follows there.
- While locked, `sync_frequency` spreads by up to 3,817 LSB of its mean
  (mode 3, guard 1/32) on the lock study's streams, within the bounds of
  2,048, 3,072 and 4,096 LSB per mode. At 10 dB, mode 3 at guard 1/32 locks
  10 of 12 streams, which is not promised.
- Four mutants of the sign-off's draw change no output (design review,
  section 5) but stay survivors in its count.
- The cell count is 1.7 times the plan's estimate.
- `scan_mode` has no arc in the Liberty models: it is a static input that
  the chip sets only with the clock stopped (integration notes, section 7.3).
- The metal density rules were not run on the macro alone, the kit SRAMs
  are black boxes in DRC and LVS, and 470 of 25,314 compare points of the
  sign-off's RTL comparison rest on random cycles, not on a proof (among
  them the tracker's activity sums).
- CI (`make ci`, `.ci/run` with an empty HOME) passed in a fresh clone of
  the release commit 6428581 in 29 minutes, beside the release run's
  sign-off on the same machine; alone it took about 12 minutes at commit
  79bc319.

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
simulations. It took about 12 minutes in a
fresh clone.

`make signoff` rebuilds everything from a clean checkout to GDS, runs the
whole sign-off and then the project's own checks of the targets that the
sign-off does not measure: the floorplan and adjacency check, the scan
chains, the four-state outputs after reset, the port-register clock window,
the register-file paths at both corners, and the hand-off views with their
read-in (`make handoff`, `make handoff-check`) and the footprint against
release 1.0's (`make footprint-check`), each routed-layout check with its
broken-input test. `make signoff-release` does the same at the
sign-off command's release bars. The block is one flat level, so there is
no hierarchy to time flat.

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
