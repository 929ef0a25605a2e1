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

![Routed layout, run r06](runs/r06_routed.png)

The macro is **released as version 1.0** at commit b737524 (tag `v1.0`).
From a clean checkout of that commit, `make signoff` and `make
signoff-release` both gave SIGNOFF PASS, the latter at the sign-off
command's release bars, and the project's own checks passed after each
(run r08). The RTL is frozen at commit f1e5c5d. It carries the fixes of
the design review's serious findings on the correlator (T1, T2) and the tracker (T4), each read
again independently before its RTL was released (design review, sections 6
and 7).

## Targets and results

The table gives every target of the customer's requirements against the
measured figure of the release run r08 (clean checkout of commit b737524,
RTL of commit f1e5c5d), including the project's own checks that followed
it. Its figures equal those of runs r06 and r07.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Mode-3 burst of 432 carriers accepted | 432 cycles | 432 | r08, bench workload |
| Estimate latency, worst carrier | at most 20 cycles | 16 (17 with a discarded word inside a burst), RTL and routed netlist | r08, bench and gatesim |
| Bit-exact against the reference model | every run | 12 of 12 runs, RTL and both netlists | r08, bench and gatesim |
| Modes 1 to 3 at all four guard ratios | lock in every mode and guard | at least 11 of 12 study streams lock within 1 + 8B periods at every pair, 1 of 40 noise windows at most | model lock-rate test |
| Register-file depth | 16 to 32, one carrier per cycle | 16; 32 also passes | depth regression |
| Register-file read, write and bypass | one cycle, no exception, both corners | read +4.368, bypass +1.250, write +1.500 ns setup; +0.165, +0.251, +0.241 ns hold; no exception | r08, `make regfile-paths` |
| Register file borders the execution units | one region beside them | 0.0 to 75.6 um from the two MACs, the complex multiplier and the reciprocal unit, against 147 um | r08, floorplan check |
| Setup, slow corner, OCV, 0.22 ns uncertainty | met at 7.27 ns | +0.148 ns | r08 |
| Hold, fast corner, 0.05 ns uncertainty | met | +0.040 ns | r08 |
| Scan shift at 25 MHz | setup and hold met | +17.39 ns setup, +0.079 ns hold | r08 |
| FFT link, 4.73 ns in and out | met | +0.189 ns in, +0.166 ns at `fft_ready` | r08 |
| Sample input 2.9 ns, estimates 3.3 ns, corrections 3.6 ns | met | +0.939, +0.216 (`est_ready`), +0.277 ns | r08 |
| Port registers' clock window | 500 ps of the mean | 79 ps | r08 |
| Outline | 1.6:1 at 53% starting utilization, fixed at RTL freeze | die 1,892.16 x 1,183.14 um (2,238,690 um2), core 1,868.16 x 1,168.02 um; 53.5% at the frozen RTL | r08 |
| Pin edges | FFT and sample west, estimates east, corrections and status north, clock, reset and scan south | held by the floorplan check and the hand-off read-in | r08 |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | signals on Metal2 to Metal5 with Metal1 pin access, TopMetal2 unused | r08 |
| Static IR drop | at most 3% per rail (0.5% for the macro) | 0.113% (VDD), 0.130% (VSS) | r08 |
| DRC, LVS, antennas | clean | 0, clean, 0 | r08 |
| Cells | about 32,000 | 51,565 logic cells | r08 |

## Closed and open

Closed:

- Specification, interface, design review and integration notes in `doc/`,
  and a bit-exact Python reference model in `model/` with its tests.
- The full RTL in `rtl/`, frozen at commit f1e5c5d. It passes the
  self-checking testbench (twelve runs) bit-exact with both bench goals
  met, the mutant check (29 of 30, control 17 of 20) and coverage (98.8%
  of lines, 98.5% of branches).
- Design review findings T1 and T2: the correlator sums the correlation
  per phase over blocks of B periods in modes 1 and 2 and passes over one
  stray candidate in mode 3, so that every mode and guard meets the lock
  bar, and the frequency while locked is taken at the held timing.
- Finding T4: the tracker was evaluated on a TU6 Rayleigh channel at 80 Hz,
  its rate recovered poorly after deep fades, and a band on the rate's
  magnitude with a restart fixed that (recovery to -27.6 dB).
- Requirements 4 and 7 on the routed layout at both corners, and the
  register file's adjacency to all four execution units.
- Synthesis, floorplan, scan, placement, clock tree, routing and GDS, and
  the whole sign-off in both modes at the three corners: SIGNOFF PASS in
  runs r06 and r07, and in the release run r08 from a clean checkout at
  both the plain and the release bars.
- The hand-off views from `make handoff` (GDS, abstract LEF, netlist,
  Liberty models of the slow and fast corners, SPEF of both corners at the
  sign-off's capacitance, SDC of both modes), read in as the chip would by
  `make handoff-check`.

Open:

- On the TU6 fading channel at 80 Hz the tracker reaches only -3.9 to
  -3.1 dB over a whole run and -3.3 to -2.3 dB over its worst 100 symbols
  at 25 dB (specification, section 3.3). One rate per position cannot
  follow a channel whose correlation over the four symbols between pilots
  is 0.17 or less, and better needs interpolation in time. A static echo
  beside an 80 Hz path is tracked to -8.0 to -7.1 dB for the same reason.
- While locked, `sync_frequency` spreads by up to 3,817 LSB of its mean
  (mode 3, guard 1/32) on the lock study's streams, within the bounds of
  2,048, 3,072 and 4,096 LSB that the specification states per mode. At
  10 dB, mode 3 at guard 1/32 locks 10 of 12 streams, which is not
  promised.
- The testbench checks the locked frequency against bursts on data in
  mode 1 only, and no bench case slips with blocks of more than one period.
- Four mutants of the sign-off's draw change no output (design review,
  section 5) but stay survivors in its count.
- The cell count is 1.6 times the plan's estimate. The complex multiplier,
  the estimate output buffer and the phase-slope estimator are the largest
  overruns (specification, section 12.1).
- Hold at the fast corner is 4 ps below run r05's +0.044 ns (runs r06 to
  r08). The worst path enters state memory 0's data input, and a larger
  hold margin in repair cost more setup than it gave (run r06).
- `scan_mode` has no arc in the Liberty models: it is a static input that
  the chip sets only with the clock stopped (integration notes, section 7.3).
- The release run leaves out the kit's extra DRC rules, as the sign-off
  command does for a release of over 10,000 cells; the plain run of the
  release commit ran them clean.
- The metal density rules were not run on the macro alone, the kit SRAMs
  are black boxes in DRC and LVS, and 398 of 24,516 compare points of the
  sign-off's RTL comparison rest on random cycles, not on a proof.

## Using the repository

The test command that CI runs is:

    make ci

It runs the sign-off command's source checks (`lock`, `design`, `bench`,
`coverage`, `mutants`), the reference model's tests with the correlator's
lock-rate study and its bar, every testbench case in the four-state
simulator, the testbench at 16 and 32 register-file entries, the flow
through placement with its floorplan checks, the equivalence proof of the
placed netlist and the early constraint check on the placed layout, with
the scan shift and four-state simulations. It took about 10 minutes in a
fresh clone.

`make signoff` rebuilds everything from a clean checkout to GDS, runs the
whole sign-off and then the project's own checks of the targets that the
sign-off does not measure: the floorplan and adjacency check, the scan
chains, the four-state outputs after reset, the port-register clock window,
the register-file paths at both corners, and the hand-off views with their
read-in (`make handoff`, `make handoff-check`), each routed-layout check
with its broken-input test. `make signoff-release` does the same at the
sign-off command's release bars. The block is one flat level, so there is
no hierarchy to time flat.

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
