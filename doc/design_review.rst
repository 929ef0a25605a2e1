.. ------------------------------------------------------------
.. design_review.rst: review findings, fixes and coverage
.. ------------------------------------------------------------

=====================================
oneseg_sync Design Review
=====================================

==========
1 Scope
==========

The architecture plan was reviewed before design work by readers who had
only the customer's requirements and the plan. They worked concrete cases
through it (ordinary operation, limits, errors and mode changes, and the
budgets) and reported only faults they could show with a failing case. The
plan was then fixed. A second reading of the plan in the same way gave the
cases of section 3, which led to changes to the tracker's state, to the
timing of packets and to the behaviour after reset and lock. A reading of
the revised specification gave the cases of section 4. The correlator's
block search (T1, T2) and the tracker's rate band and restart (T4) changed
the architecture again, and each changed section was read once more by a
reader who had no part in it, before its RTL was released (sections 6
and 7).

Each finding below gives the failing case, its severity, the fix or the
reason for none, and the bench run or check that covers it. Bench runs are
named by their plusargs and checks by their script names.

===================================
2 Findings on the Plan
===================================

The findings on the plan are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A registered ``est_ready`` or ``corr_ready``. With ready low in
       cycle 101 only, carrier 86 is dropped and carrier 87 is sent twice.
       Holding each word for the registered ready instead halves the rate,
       and 432 carriers take 864 cycles.
     - serious
     - Data and valid inputs are registered. A ready input drives only the
       load enable of its port register and the read pointer of its buffer.
     - ``+test=stalls +seed=1`` (every carrier and correction word once, in
       order, bit-exact). ``+test=workload`` (``FIGURE
       symbol_accept_cycles`` 432).
   * - R2
     - Carriers above the last pilot position (106 and 107, 214 and 215,
       430 and 431) have no position to their right. Waiting for one takes
       a whole symbol, over 140,000 cycles, and not waiting reads an
       undefined value.
     - serious
     - They take the last position's estimate and never wait. The model
       does the same.
     - Every run checks them bit-exact and within the latency limit.
       ``+test=m1g0``, ``+test=m2g1`` and ``+test=m3g2`` cover the three
       modes.
   * - R3
     - A packet inside a burst delays the right-hand pilot (5 words between
       carrier 3m+1 and pilot 3m+3 give a latency of 21). A packet just
       before ``fft_first`` defeats the prefetch. Back-to-back bursts put
       two pilots 3 cycles apart (carrier 429, then carrier 0), which the
       12-cycle schedule cannot serve.
     - serious
     - Packets are accepted only between bursts. A word inside a burst is
       discarded and sets ``sync_error[0]``. ``fft_ready`` stays low for the
       settle time of 24 cycles after a burst's last carrier and after a
       packet's LAST word.
     - ``+test=packets`` (packets at the minimum spacing, a word inside a
       burst, bursts offered back to back).
   * - R4
     - The latency limit of 20 fails on a correct design in a stall run.
       ``est_ready`` low for 30 cycles gives a latency of 44.
     - serious
     - Only runs that hold ``est_ready`` high print the latency figure.
       Stall runs check order, completeness and bit-exactness.
     - Goal ``bench_max_estimate_latency_cycles`` over every run that prints
       ``FIGURE estimate_latency_cycles``, that is every run but
       ``+test=stalls``.
   * - R5
     - A guard change from 1/4 to 1/8 leaves 64 products in the running sum
       that are never subtracted, so the peak and the frequency offset stay
       biased until reset. A mode change from 3 to 1 leaves positions 0 to
       35 valid with the state of other carriers.
     - serious
     - A mode or guard change clears the correlator's sum, fill state, peak
       search and lock. A mode change also clears the tracker's valid flags
       and the phase-slope flag.
     - ``+test=changes`` (guard change, then mode change mid-stream, then
       reacquire).
   * - R6
     - A register file raised to 32 entries to reach 32,000 cells would add
       entries that the fixed schedule never uses.
     - serious
     - Fixed entries hold constants and working values, and the rest form a
       ring of prefetched position states, so every entry serves at every
       depth from 16 to 32. After trial synthesis (run r01) the depth was
       set to 16, which came nearest to the planned count.
     - ``regfile_depth.py``, which runs every bench run at 16 and at 32
       entries, bit-exact and 432 cycles per mode-3 burst at both. It
       passed with the eleven runs of commit 34acc58, before the jumps run
       was added. ``run_tracker.sh``, the tracker's unit bench
       against the reference model at 16, 24 and 32 entries.
   * - R7
     - The sign-off size check allows 1.5 times the key of 64,000 cells, so
       the key reads as a ceiling of 96,000, not 48,000.
     - minor
     - None. The key is twice the estimate on purpose, so that synthesis
       settings alone cannot fail the size check. The placed netlist has
       50,457 cells by unit (run r02b), under the key and 1.6 times the
       plan (specification, section 12.1).
     - ``cell_counts.py`` at every synthesis, with the count by unit in
       the run table.
   * - R8
     - The centre gap of the south strip is not assured. The two tracker
       SRAMs and their halos need 1,589 um, and at 15 um2 per cell the core
       is only about 1,590 um wide.
     - minor
     - The gap is derived from the measured core width, with a floor of
       40 um and a named re-plan below it (specification, section 10.2).
       The floorplan script stops below the floor.
     - ``check_floorplan.py`` in CI (pin sides, macro orientation, gap
       width). The trial floorplan of run r02b has a gap of 279.2 um.
   * - R9
     - The window word cannot hold a full-scale product. (-2048-2048j)
       times (-2048+2048j) has a real part of 2^23, beyond 24 signed bits,
       and subtracting a saturated stored value from an exact sum drifts by
       1 LSB each time.
     - minor
     - The product is rounded and saturated to 2 x 24 bits once, before
       both the add and the store.
     - ``+test=fullscale``.
   * - R10
     - The window SRAM's clock-to-output at the slow corner is 5.26 to
       5.57 ns, not at most 5.26 ns as first written.
     - minor
     - Figure corrected. About 1.0 ns of slack remains with the read
       register at the pins (estimate, specification, section 12.3).
     - Routed setup timing at the slow corner. In run r03 no
       functional path has less than +0.097 ns, the SRAM read paths
       included. The sign-off timing is still to be recorded.

==============================================
3 Findings on the Revised Architecture
==============================================

The findings on the revised architecture are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An additive rate, extrapolated from a position's last pilot over its
       age, cannot follow a turning channel. At 80 Hz in mode 3 with guard
       1/4 the channel turns 36 degrees per symbol, and a straight-line
       prediction three symbols past the pilot misses by 1.1 times the
       channel's magnitude, even with an exact rate.
     - serious
     - The rate is held as a complex rotation per symbol. Every valid
       position is predicted by a complex product every burst, and its state
       is written back every burst, so the state memory is read every 3
       cycles and written every 3 cycles of a burst.
     - The model's tracker test (tests/model), which holds the error at
       80 Hz in mode 3 to -24 dB at every guard ratio. ``+test=doppler80``
       and ``+test=workload`` (80 Hz Doppler, bit-exact). ``+test=jumps``
       (a 90-degree turn of the channel that saturates rho).
   * - S2
     - A packet that takes effect at the next ``fft_first`` comes too late
       for the prefetch. A change from mode 3 to mode 1 clears the valid
       flags only after positions 0 onward have been prefetched as valid, so
       they are updated from the state of other carriers. A new NOISE
       setting misses the first gains in the same way.
     - serious
     - A packet acts when its LAST word is accepted, with all its clears,
       and the settle time after it ends before the prefetch starts.
     - ``+test=packets`` and ``+test=changes``, in which every packet
       applies on its LAST word and the next burst follows the settle
       time.
   * - S3
     - A reset of the block alone during reception, while the FFT goes on
       sending a burst of another mode than the reset mode. The remaining
       carriers of that burst are taken as carriers 0, 1 and so on of a new
       burst, so every pilot and TMCC position is misplaced and positions
       are initialised from data carriers.
     - serious
     - After reset the framing discards every carrier until a complete
       packet has been accepted, and then until a carrier with
       ``fft_first``.
     - ``+test=reset_traffic``, which cuts mode-2 traffic with a reset and
       then offers, from the first cycle after it, a stray burst tail and a
       whole mode-2 burst before the first mode-3 packet.
       ``+test=reset_min +seed=3`` (reset of minimum length from a random
       state, traffic from the first cycle after it).
   * - S4
     - In the first bursts after a reset or a mode change most positions
       have never had a pilot, and their state words were never written.
       The interpolator would use unknown data for their carriers (X in
       simulation, arbitrary values in silicon).
     - serious
     - A position without an estimate takes the nearest position below it
       that has one. A carrier below the first such position gets a channel
       of 0 and ``est_kind[3]`` set.
     - The first bursts of every run, bit-exact, and the first bursts after
       the mode change and the reacquire of ``+test=changes``.
   * - S5
     - Symbol timing that follows every new candidate while locked. One
       noisy period moves the FFT window by a sample and turns carrier c by
       2 pi c / N, so every tracked position and the held TMCC and AC1
       carriers take a step that the tracker then follows as false Doppler.
     - serious
     - The timing is held while locked. A slip over four periods only sets
       ``sync_error[3]``. The timing moves only after a mode or guard change
       or a reacquire packet. A reacquire also clears the tracker's valid
       flags, the phase-slope flag and the loop integrators.
     - ``+test=changes`` (timing moved only by the guard change, the mode
       change and the reacquire). ``+test=jumps`` (lock held through steps
       of +2 and -2 samples within the tolerance and an excursion of exactly
       3 periods, no slip). ``+test=doppler80`` (a jump of 176 samples
       after the lock, slip flag set and timing held).

================================================
4 Findings on the Revised Specification
================================================

The revised specification, interface description and integration notes
were read again by a reader who had no part in the design and had only
those documents and the customer's requirements. The findings are listed in
the following table. Those marked open are listed in the README and are
the next work.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Mode 1 at guards 1/32 and 1/16 and mode 2 at guard 1/32 lock in at
       most 1 of 12 streams (the lock study of the specification), because
       the peak of one period's metric falls on data in 40 to 75% of
       periods when the window holds 4 to 8 samples. The case generator
       keeps the first seed that locks, so the bench cases do not show it.
     - serious
     - Fixed. In modes 1 and 2 the correlation S is summed per phase over
       blocks of B = 32/G periods (G < 32) in delay memory 1, and the
       candidate is taken from the block sums once per block. Mode 3, with
       no free memory, passes over one stray candidate. The lock time is
       1 + 8B periods. Every case takes its fixed seed.
     - The lock-rate test of the model's tests, which asserts at least 11
       of 12 streams locked within the lock time at every mode and guard
       and at most 1 of 40 noise windows, and fails on the former
       one-period search. ``+test=m1g0`` (guard 1/32, B = 8, then guard
       1/16, B = 4) and ``+test=m2g1`` (guard 1/16, B = 2, then guard 1/32,
       B = 4), bit-exact, where the bench fails a stream that has not
       locked within 1 + 8B periods.
   * - T2
     - While locked, a period whose candidate disagrees with the held
       timing still sets ``sync_frequency`` from the sum at that candidate,
       which can lie on data and give any value within half a carrier
       spacing while ``sync_locked`` is high.
     - serious
     - Fixed. While locked, the angle is taken of the value at
       t = T_lock in the block's last period, in the RTL and the model.
     - The model's correlator test (a strong burst on data away from
       T_lock moves the candidate's angle beyond the bound while the
       frequency stays within it), and ``+test=m1g0``, whose guard 1/16
       stream carries such bursts in two locked blocks, bit-exact, with
       ``sync_frequency`` held to the bound by the bench. A model test
       shows the candidate's angle beyond the bound in those blocks.
   * - T3
     - A packet between bursts after the tracker has prefetched the next
       burst would predict the prefetched positions twice if their
       predictions were written back before the burst.
     - serious as written
     - No fault in the design: a position's state is written only when its
       carrier arrives, and a change before the burst's first carrier
       restarts the prefetch. The specification now states the rule.
     - ``+test=packets`` (packets that change the process noise, the
       symbol phase and the noise between bursts with every position
       valid).
   * - T4
     - A static path beside an 80 Hz path is tracked to only -10 dB,
       because each position holds one rotation rate. A fading channel with
       a Doppler spread has not been evaluated.
     - serious for fading channels
     - Evaluated and fixed where unstable. On a TU6 Rayleigh channel with
       80 Hz Jakes Doppler the rate estimate did not recover after deep
       fades. A band on the rate's magnitude and a restart of the rate
       (section 3.3 of the specification) fixed that. The tracking error
       on TU6 stays near -3 dB, a limit of one rate per position with
       pilots four symbols apart, and is listed in the README.
     - The model's fading and tracker tests (whole-run, worst 100-symbol
       and recovery bounds), the tracker unit bench with a fading stimulus,
       and ``+test=m3g2``, bit-exact.
   * - T5
     - The macro took the whole 36 mV drop limit per rail, which leaves the
       chip 0 mV, although the drops of the two levels add.
     - minor
     - Fixed in the documents: the macro takes 0.5% (6 mV) per rail and
       leaves 2.5% (30 mV) to the chip. Run r03 measured 1.12 mV.
     - Static IR drop of run r03.
   * - T6
     - The derivation of the port budgets leaves out the 5% derates, and
       two slack figures for the ``fft_ready`` output path disagree.
     - minor
     - Fixed in the specification's port-budget section: each budget is
       derived with the derates on the insertion delay, and ``fft_ready``
       has one figure, the sign-off's worst functional setup path.
     - Sign-off timing of the run named in the README's target table.
   * - T7
     - The correction words had no stated units, so the loop poles could
       not be checked against a front end's gain.
     - minor
     - Fixed: the interface gives the LSB of both words, and the
       specification states that the poles assume unit front-end gain.
     - Every bench run compares both correction words bit-exact against
       the model whose loops the stated LSB describe.
   * - T8
     - The Doppler limit at guard 1/32 was given as 121 Hz; 0.5 over four
       symbols of 1,039.5 us is 120 Hz.
     - minor
     - Fixed.
     - The model's table test of the Doppler limit (120 Hz at guard 1/32,
       99 Hz at guard 1/4), which fails on 121 Hz.

================================================
5 Survivors of the Mutant Check
================================================

The mutant check of the whole sign-off left one survivor of the draw over
all modules (22) and four of the control draw (95, 97, 104 and 107). Each
was worked through from the RTL and simulated beside the unmutated RTL over
every bench run and 20 more stall and random-start seeds, with every output
compared after every rising edge. Mutant 95 changes the outputs in scan
mode and now has a test. The other four change no output under any input
with ``scan_en`` low, in either value of ``scan_mode``. The check could not
prove this within its limits, so they stay survivors in its count. The
survivors are listed in the following table, numbered as in the whole
sign-off's list. With the tracker RTL of commit ec70582 the check draws the
same five, and the start of multiply-accumulator 1 becomes number 106.

.. list-table::
   :header-rows: 1
   :widths: 6 24 46 24

   * - Mutant
     - Change
     - Effect at the ports
     - Test or verdict
   * - 95
     - ``u_phase_slope.error_valid`` has no reset.
     - In functional mode the reset synchronizer holds the internal reset
       for at least two edges, at which ``error_valid`` takes the reset
       value of ``finish``, so no unit leaves reset with it high. In scan
       mode ``rst_n`` reaches the flip-flops directly. A pulse between two
       edges while ``error_valid`` is high leaves it high, both loops step,
       and a correction word appears three edges later.
     - Caught by ``+test=reset_traffic``. After its checks the run replays
       the first packet and bursts of reset_b in scan mode, finds the edge
       of the first correction word, and cuts the traffic with a pulse at
       each of the six edges before it. Every output must then keep its
       reset value.
   * - 22
     - Bit 16 of the real part of the delayed product is inverted at the
       compare with -2^23 in its saturation.
     - None. A 25-bit value is below -2^23 exactly when its bits 24 and 23
       are 1 and 0, so inverting bit 16 never changes the compare. The
       real part also never comes below -2^23 + 4096.
     - Equivalent. The fullscale case still takes the product to its
       limits (real part 2^23, which saturates, -2^23 + 4096, and real
       parts near -2^23 with bit 16 clear and set, imaginary part
       +-(2^23 - 2048)). A model test (test_cases.py) holds the stored
       case to them.
   * - 97
     - ``~in_burst`` is stuck at 1 in the tracker sequencer's restart.
     - None. Configuration and clears change only at a packet's LAST
       word, which is not accepted in a burst. Inside a burst only the
       symbol phase changes, when the framing takes carrier K-1, two
       cycles before the tracker sees it. The extra restart therefore comes
       at the last position's take at the earliest and loads the same
       settings that the restart at carrier K-1 loads again two cycles
       later. It can cancel only steps still in flight. A pilot is read at
       most 3 cycles after the take of the second pilot before it, 24
       carriers earlier, so its last step (the reciprocal of the
       magnitude, step 19) lands at least 2 cycles before its own take. The
       next burst's prefetch that the extra restart lets start reads the
       state memory at most once and is flushed before its first write.
       The readiness flags that the restart clears feed only assertions.
     - Equivalent. The assertion ``inverse_in_time`` fails on this mutant
       in every run with a burst of symbol phase 3, but the mutant check
       simulates without assertions.
   * - 104
     - The ``post_at[4]`` step starts multiply-accumulator 1.
     - None. The unit then multiplies 0 by 0, and ``accumulator_1`` holds 0
       instead of k * e_im in the one cycle of ``post_at[7]``. It is read at
       ``post_at[5]``, 6, 8, 12, 14 and 15 of its own pilot only, and
       pilots are at least 12 cycles apart. The next start overwrites the
       unit's operand and product registers.
     - Equivalent. The start loads only registers that nothing reads.
   * - 107
     - ``head_valid`` is stuck at 1 in ``predict_only``.
     - None. A position without a valid flag that is not a pilot writes
       {Pp, hp} of its unwritten state to state memory 0. Such state is
       never used, because the flag is set only by a first pilot, which
       writes both state words before the position is read again. The
       write-back queue takes one word per position that is not a pilot,
       as in every burst whose positions are all valid.
     - Equivalent. With ``scan_mode`` high the SRAMs are off and the write
       does not take place.

The mutant check was run with the testbench of commit 03c5493 on the RTL
and cases of commit dc864f4, and again on the RTL of commit 100ddbe with the
same cases and the m3g2 estimates of commit ec70582. Both runs catch 29 of
30 mutants over all modules and 17 of 20 in control logic, against 29 and
16 before and the bars of 26 and 14.

The block search changed the correlator's RTL (commit ce098f3), so the
check was run again on commit 35289ea, with the tracker RTL of commit
f1e5c5d and the testbench that checks every symbol-start pulse. It catches
29 of 30 mutants over all modules and 17 of 20 in control logic. Its draw
holds 13 mutants in ``prefix_correlator``, of which 10 are caught, 2 are
proved equivalent and one survives. That survivor is mutant 22 above, drawn
again from the unchanged saturation. The three survivors of the control
draw are mutants 97, 106 and 107 above, in expressions that the tracker's
later change (the restart below a real part of 0.25) does not touch. The
survivors are listed in the following table, numbered as in that run.

.. list-table::
   :header-rows: 1
   :widths: 6 24 46 24

   * - Mutant
     - Change
     - Effect at the ports
     - Test or verdict
   * - 21
     - As mutant 22: bit 16 of the delayed product is inverted at the
       compare with -2^23 in the saturation of the real part.
     - None. The saturation with and without the inversion was compared
       over all 2^25 inputs by a SAT proof of their miter in Yosys, which
       found no difference. The same proof with bit 23 inverted finds one.
     - Equivalent, as mutant 22.
   * - 96
     - As mutant 97: ``~in_burst`` is stuck at 1 in the tracker
       sequencer's restart.
     - None, as mutant 97. The sequencer is unchanged since commit 6de1958.
     - Equivalent, as mutant 97.
   * - 106
     - The ``post_at[4]`` step starts multiply-accumulator 1, as
       mutant 104.
     - None, as mutant 104. The tracker's later change adds a compare of
       the rate's real part, which comes from ``accumulator_0``.
     - Equivalent, as mutant 104.
   * - 107
     - ``head_valid`` is stuck at 1 in ``predict_only``.
     - None, as mutant 107 above.
     - Equivalent, as mutant 107 above.

The mutant check on the first gated RTL (release 1.2) was run on commit
7c4df44 with the testbench and cases unchanged. It catches 28 of 30 mutants
over all modules and 18 of 20 in control logic, with 3 and 2 proved
equivalent and 2 set aside, and leaves four survivors. Mutants 20 and 95 of
that run are mutants 22 and 97 above, drawn again from the unchanged
saturation and restart, and both explanations still hold. The clock gates
leave the saturation's compare as it was, and the compare with bit 16
inverted equals the plain one for all 2^25 inputs. For mutant 95 the gates
add the capture and hold registers of the read state words, clocked only
in steps 1 and 2 of a read. The read that the extra restart lets start can
reach the capture register before the restart at carrier K-1 flushes it,
but never the hold register, and every later hold follows the capture of
its own read. The reciprocal unit's gated stages are still emptied through
their valids by the flush.

Mutants 13 and 104 are new survivors. All four were simulated beside the
unmutated RTL over the twelve testbench runs, ten more stall seeds and
fifteen random starts (seeds 1 to 3 of five cases), with every output
compared after every rising edge, after the first 200 for random starts.
No output differed for mutants 13, 20, 95 (built without assertions) or
104. The random starts of seed 1 fail on the unmutated RTL as well, because
pointers on gated clocks keep their random value when the internal reset
starts low and the simulator sees no falling edge. The survivors are listed
in the following table, numbered as in the gated run.

.. list-table::
   :header-rows: 1
   :widths: 6 24 46 24

   * - Mutant
     - Change
     - Effect at the ports
     - Test or verdict
   * - 13
     - Bit 26 of the spare correction word, bit 10 of its frequency, is
       stuck at 1 in the hold of the spare word's own load.
     - The spare's gate opens on every push, and the spare holds while the
       gate is open only when the word goes straight to the port register
       or finds both entries full. In the second case the word is dropped,
       ``sync_error[2]`` is set and the mutant sets frequency bit 10 of the
       kept spare word, which the port delivers next. In release 1.1 the
       drawn text was the load of a popped full buffer, whose hold arm is
       taken only as the spare empties, so the proof found that mutant
       equivalent. No testbench run drops a word, because every case
       assumes that ``corr_ready`` is never low for two whole bursts.
     - Caught by the correction port's unit bench
       (``correction_loops_tb.sv`` in ``run_timedomain.sh``). It holds the
       port in 138 episodes until one to three words are dropped behind the
       two kept words, and checks every word, the lost-word flag and its
       clear. The RTL passes (702 words, 285 dropped). The mutant fails 76
       words, each a kept spare with frequency bit 10 at 0. The bench also
       fails unless the kept spare words held every bit at both values.
       The phase-slope bench, which holds the port for its last words,
       fails on the mutant in 5 of its 10 runs. The testbench would need a
       run that holds ``corr_ready`` low across three correction words
       whose second has frequency bit 10 at 0, and then checks the two kept
       words and ``sync_error[2]``, with a case whose expected corrections
       leave the dropped word out. The testbench already has the twelve
       runs that the sign-off allows, so the hold would go into an existing
       run such as ``+test=stalls``.
   * - 104
     - ``head_valid`` is stuck at 1 in ``predict_only``, as mutant 107 of
       the first table.
     - None. As for mutant 107, a position without state that is not a
       pilot writes {Pp, hp} to state memory 0, and its first pilot writes
       both state words before the position is read again. Takes are at
       least three cycles apart and the memories are read at most once in
       each three-cycle frame, so the write-back queue pops in at least two
       cycles of three while it holds a word. The second observation,
       added after mutant 107 was examined, also uses ``predict_only``. Such a position then gets an observation weight,
       but its line is not usable and its estimate leaves as 0. The proof
       cuts the state memories out, so it cannot follow the extra write to
       the first pilot's write over it. The extra write is a real write, so
       the rule for changes at a memory's pins does not set it aside.
     - Equivalent. The tracker bench's case and 16 seeded streams of
       clears, mode and setting changes and free phase orders were also
       compared at 16 entries from zeros, all ones or random starts, and
       five of them at 24 and 32 entries. No output differed, and from
       zeros the queue held at most two words. The tracker's range check of the
       observation (``observation_in_range``) fails on the mutant in the
       tracker bench's bursts of one pilot phase after a clear, because the
       step lands on a carrier value in place of a prediction. The sign-off
       simulates without assertions, so no testbench run can catch the
       mutant.

The mutant check of release 1.4 (run r25) draws from the RTL with the
correction buffer's rule and the gates' test enable. It catches 28 of 30
mutants over all modules and 18 of 20 in control logic, one fewer over
all modules than release 1.3's 29 of 30. Mutants 21, 95 and 104 are
mutants 20, 95 and 104 of the gated run above, drawn again from
unchanged text, and their explanations hold. Mutant 14 is new and is
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 24 46 24

   * - Mutant
     - Change
     - Effect at the ports
     - Test or verdict
   * - 14
     - The test enable is inverted at the SCE pin of the gate of the first
       place of the frequency interpolator's alignment line.
     - None in the functional mode. The gate then stays open, so the place
       register loads the incoming carrier at every edge. A carrier that
       did not move in is marked invalid by ``line_valid``, which the gate
       does not clock, and the next place loads only a valid carrier, so
       no stale word reaches an output. During reset the gate is shut,
       which changes nothing either, because the place register has no
       reset and its valid bit is cleared by the reset. In the shift mode
       the gate would be shut and the chain through the place's registers
       would stop, which only the stitched netlist has (the RTL's
       ``scan_out`` is tied low).
     - Equivalent at the functional outputs. A copy of the RTL with the
       test enable of that gate inverted passed all twelve testbench runs
       bit-exact in the four-state simulator and the workload from random
       starts for seeds 1 to 20 (run r25). No testbench run can catch it,
       so it stays a survivor and the count stays one below release
       1.3's.

================================================
6 Findings on the Correlator's Block Search
================================================

The rewritten sections on the cyclic-prefix correlator and its lock were
read, with the customer's requirements and the sections they depend on, by
a reader who had no part in them, before the RTL was changed. The findings
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The interface description counted slips and status updates per
       search period, the specification per block. In mode 1 at guard
       1/32 (B = 8) a lock at period 33 followed by missing candidates
       sets ``sync_error[3]`` at period 65 by one and at period 37 by the
       other.
     - serious
     - Fixed in the interface description: slips and status updates are
       counted per block, as in the specification.
     - ``+test=doppler80`` (slip flag after four blocks of one period),
       bit-exact. No bench case slips with B > 1.
   * - U2
     - ``sync_symbol_start`` was qualified by ``sync_locked``, which rises
       when the angle is ready about 30 cycles after the block's end. At
       one sample in two cycles the samples of the next period up to
       T_lock arrive before it, so whether a pulse comes depended on the
       sample spacing, not on the order of inputs. No case file held the
       pulses.
     - serious
     - Fixed. An internal lock flag is set by the lock decision, and the
       pulse comes a fixed D = 13 edges after the acceptance of every
       sample at the pulse phase that follows the locking block. The case
       generator writes the pulse sample indices (``start_out.hex``).
     - Every bench run checks every pulse against ``start_out.hex`` in
       every cycle. The time-domain unit bench checks them at 13 edges and
       rejects a pulse one sample late.
   * - U3
     - Delay memory 1 had no access stages. With a read in stage 2 and a
       write in stage 6, samples at cycles 0 and 4 collide at cycle 6 on
       the single-port macro.
     - minor
     - Fixed. The stage table gives the read of the next stored phase's
       word in stage 7 and the write in stage 8, one stage apart, so no
       two samples' accesses meet at any spacing.
     - The time-domain unit bench with random sample spacing, and every
       bench run with B > 1.
   * - U4
     - "Split by the address MSB" read as bit 7 in mode 2 would put half
       the mode 2 delay line in delay memory 1.
     - minor
     - Fixed: split by bit 8 of n mod N, with bits 7:0 as the address.
     - ``+test=m2g1``, whose streams at guards 1/16 and 1/32 keep the
       whole delay line in delay memory 0.
   * - U5
     - The frequency bound took a plain mean, which fails at offsets near
       half a carrier spacing where the angle wraps.
     - minor
     - Fixed: the mean and the distance are circular.
     - The model's lock-rate test.
   * - U6
     - The stated cause of the one mode 3 guard 1/32 miss did not follow
       from the one-stray rule.
     - minor
     - Fixed: the specification gives the stream's candidate sequence.
     - The model's lock-rate test.
   * - U7
     - The chance of a random agreement was given as 9/P, wrong at mode 3
       guard 1/4 where W = 8.
     - minor
     - Fixed: (2W + 1)/P, 2.7% at mode 3 guard 1/4.
     - The model's table test of the chance at every mode 3 guard.
   * - U8
     - The pulse came at t = T_lock, the last useful sample, one sample
       before a symbol starts.
     - minor
     - Fixed: the pulse phase is (T_lock + 1) mod P.
     - As U2.
   * - U9
     - The lock-rate test also checked alternative rules that the block
       does not use.
     - minor
     - Fixed: the check of the one-stray rule in modes 1 and 2 is gone.
       The former one-period search stays only as the lock bar's own
       negative test, which must fail.
     - The model's lock-rate test.

================================================
7 Findings on the Tracker's Rate Band
================================================

The changed sections on the tracker's update and schedule, with the fading
channel in the tracking-error table, were read in the same way before the
changed RTL was released. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A rate of exactly zero was never restarted. With RATE_GAIN 0x8000,
       w = 1.0, h = 0.25 and a pilot of -0.25, the update gives w' = 0, and
       every later prediction of the position is 0 until a reacquire.
     - serious
     - Fixed. The rate restarts at 1.0 when its real part is below 0.25
       as well as past 45 degrees per symbol. RATE_GAIN has an operating
       range of 0x1E00 to 0x4F00 in the interface description.
     - Model tests of the zero rate, a small rate and the boundary, which
       fail on the former rule, and the tracker unit bench's vectors at
       RATE_GAIN 0x8000 at 16, 24 and 32 entries.
   * - V2
     - The text claimed that the band holds the stored rate within 0.75 to
       1.0, but the band acts before the update, so one pilot can store a
       rate of 0.525.
     - minor
     - Fixed in the text: the band corrects the rate at its next pilot.
     - The tracker unit bench's fading stimulus (stored rates down to
       0.56).
   * - V3
     - The fading paragraph gave delays in full-band samples (0.123 us)
       rather than the block's (1.969 us in mode 3).
     - serious for verification
     - Fixed in the text. The model already used block samples, and a
       test now pins the profile's delays.
     - The model's fading test.
   * - V4
     - The text said that any two products in consecutive cycles
       accumulate, which would round s w and g t as one sum.
     - minor
     - Fixed: only the listed row pairs accumulate.
     - Bit-exact tracker unit bench and bench runs.
   * - V5
     - The rounding table lacked the band's new rounding points and the
       width of the restart test.
     - minor
     - Fixed: the rows and the 19-bit test are given.
     - As V4.
   * - V6
     - A gap to the best prediction was given as 0.7 to 0.8 dB where the
       table gives 0.6 to 0.8 dB.
     - minor
     - Fixed.
     - The model's fading test, whose whole-run errors at 25 dB the
       figure compares with the best prediction from the last pilot.
   * - V7
     - The schedule did not give the prefetch products or the release of
       a pilot slot, so a reuse of entry 4j could not be checked.
     - minor
     - Fixed: a prefetch table is added. A pilot copies its slot into its
       own registers in cycle 1, so the slot is free from cycle 2, and the
       next prefetch's first write to it comes in cycle 6.
     - The tracker unit bench at 16 and 32 entries.

8 Findings on the Tracker's Second Observation
================================================

Release 1.0 followed TU6 Rayleigh fading at 80 Hz in mode 3 only to -3.9
to -3.1 dB over a run and -3.3 to -2.3 dB over its worst 100 symbols at
25 dB, and section 3.3 stated that better tracking needed interpolation in
time, with four symbols of delay, outside the structure and the latency.
That did not hold: at a position without a pilot the same symbol's pilots,
one every 12 carriers, lie beside it, and the TU6 delay spread lies far
inside what that spacing resolves. The finding and its fix are listed
first (W0). The changed sections 3.3 to 3.6 were then read once more, with
the customer's requirements, by a reader who had no part in them, before
the RTL was changed; those findings follow.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W0
     - Mode 3, TU6 at 80 Hz, 25 dB, every guard: the estimate between a
       position's pilots is a prediction in time alone, and the error is
       -4.6 to -3.0 dB over the run at data RMS 0.1 to 0.6 (model's
       tracking study, release 1.0 estimates). An estimate whose error is
       half the channel's power does not serve an equalizer.
     - serious
     - Fixed in the model, section 3.3 and ``doppler_tracker``: the
       nearest pilot below in the same symbol is a second observation,
       weighted by a level taken from the pilots' relative innovation less
       their spread. Section 3.3's claim is corrected. TU6 at 25 dB is now
       -19.1 to -13.0 dB over the run (run r10).
     - The model's tracking study (its TU6 bars fail on release 1.0's
       estimates), the tracker unit bench, and the bench's tu6 case over
       48 bursts with fourteen symbols in deep fades, each bit-exact
       against the changed RTL.
   * - W1
     - Noise alone raised the level on a static channel below about
       17 dB: a flat static channel at 10 dB gave A / B of 0.37 to 0.53
       (L = 1 or 2), and static 0.9 beside 0.4j at 43 samples, guard 1/8,
       fell from -14.6 to -11.8 dB at 13 dB against release 1.0. Only the
       study's 25 dB static rows were under a bar.
     - serious
     - Fixed: the level takes the innovation less half the pilots'
       second difference across 24 carriers (the sum N), which holds
       their noise and, for an aliasing echo, nothing more. Every static
       row from 10 to 25 dB now equals release 1.0.
     - Study rows for static echoes at 30, 43 and 85 samples at 10, 13
       and 16 dB and a static path at 10 dB, each held within 1 dB, and
       the model test of level 0 on static channels at 10 and 25 dB.
   * - W2
     - The interface description's clear table did not list the
       tracker's activity sums, and its RATE_GAIN paragraph gave the
       error of a tracker without rate, which the observation now holds
       at about -17 dB.
     - serious for verification
     - Fixed in the interface description, sections 4.2 and 4.3.
     - The tracker unit bench's clears with the level above 0 before
       them; the bench's mode changes and reacquires.
   * - W3
     - The bench's cases reached level 1 never and level 2 in one burst,
       so a wrong row of the weight table for those levels would pass
       every system case.
     - serious for verification
     - The tracker unit bench reaches every pair of level and distance,
       and the RTL has a cover point for each pair. With the level of W1,
       the tu6 case holds one burst at level 1 and four at level 2, and a
       new case, tu6m2 (mode 2, TU6 at 80 Hz, 40 bursts), holds 11 bursts
       at each of levels 1 and 2 and 13 at level 3, with 189 to 230
       observed positions at every pair of level and distance.
     - The tu6m2 case, which fails with each of six wrong weights of
       levels 1 and 2 in a scratch copy of the RTL; the model tests of its
       level counts; the tracker unit bench at 16, 24 and 32 entries.
   * - W4
     - The sums decayed by A - (A >> 5), a truncation, against the
       requirement that every truncation rounds, and the format and
       rounding tables lacked the new quantities.
     - minor
     - Fixed: A - rsh(A, 5), and the rows are added to sections 2.2 and
       2.3.
     - Model test of the decay at A = 48 (rsh gives 2 where a floor
       gives 1), and the tracker unit bench.
   * - W5
     - The saturation of hp + rsh(K e2, 4) could never act, since K is at
       most 15/16 and the sum lies between hp and y, so a mutant of it
       could not be caught.
     - minor
     - Fixed: the saturation is dropped and the bound is stated.
     - Model test over 20,000 random cases, and an RTL assertion that
       the sum fits 18 bits, seen to fire with a weight of 31/16.
   * - W6
     - Section 3.4 did not say when the flag of a pilot in the burst
       clears, that a first pilot also loads y, or what reset and a clear
       do to them.
     - serious for verification
     - Fixed in the text: a count of the burst's pilots restarts at the
       take of position 0, every pilot's take loads y, and reset and a
       clear touch only the sums.
     - The tracker unit bench's phase changes and first pilots with the
       level above 0; an RTL assertion that a follower is 1 to 3
       positions from its pilot, seen to fire with a stuck pilot
       position.
   * - W7
     - Updating the sums at the pilot's take would add two 24-bit sums of
       absolute values to the register file's operand paths, the tightest
       class (+0.461 ns in run r06), which requirement 7 allows no
       exception for.
     - minor
     - Fixed: the sums update one cycle after the take from the
       registered innovation and the pilot registers. No bit changes.
     - ``make regfile-paths`` on the routed layout.
   * - W8
     - Several figures of section 3.3 were release 1.0's or came from no
       recorded run: the rate-gain table, the acquisition symbols, the
       ranges of A / B, the state-correction trial and the lowest stored
       rate (0.377, not 0.38).
     - minor
     - Fixed: release 1.0 figures are labelled, the study prints every
       run's levels and the lowest stored rate and asserts it above the
       restart floor, the table names run r10, and the trial's figures
       are removed.
     - The tracking study.
   * - W9
     - The finding's entry claimed a fixed RTL and a bit-exact tu6 case
       before the RTL had changed; the regenerated cases matched only
       the new model.
     - minor
     - The entry states what each commit holds; the RTL change follows
       these findings and the bench is run on it.
     - The bench after the RTL change.

=========================================
9 Findings on the Power Recovery Plan
=========================================

Release 1.1 draws 66.5 mW on the sign-off's workload (run r19), and release
1.2 must bring it to 50.0 mW by clock gating with the function, the
outline and the pins unchanged. The plan's power section was read once
before the RTL changed, by a reader who had the customer's requirements,
the plan and the released project and no part in the plan. The reading
found no fault in the gating checks of registered enables, in the port
registers under the plan's rule, in fast-corner hold at those inputs, in
scan shift through the gates' test enable or in the gates' latches after
reset. Its findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A decoupling budget recomputed from the average power after gating
       is too small for the busy cycles. At 50 mW the average is 303 pC
       a cycle and the budget 3.66 nF, but a mode-3 burst cycle that also
       takes a sample still draws about 354 pC and droops 70 mV, and a
       tracker unit clocked in 30% of cycles droops about 92 mV on its
       own budget.
     - serious
     - The budget is taken unit by unit from the busiest window of the
       workload, inside a mode-3 burst with samples, and release 1.1's
       decap is its floor (section 11.1 of the specification).
     - ``make decap-budget`` on the burst window, in section 11.1 and the
       run record, and the sign-off's DRC with the extra rules on the
       layout that holds the decap.
   * - P2
     - Gate enables added only for power make mutants that change no
       output. A new enable stuck at 1 clocks its group as release 1.1
       did, so the frozen testbench passes it, and the sign-off's proof
       may not finish on this design. Four such draws take the control
       mutants from 17 to 13 of 20, below the bar of 14, and a bench of
       the project's own does not count at a release.
     - serious
     - A register group with a load condition is gated by that same
       condition, with no new operator, in place of its hold
       multiplexer, so a stuck enable loads wrong data. Free-running
       groups stop only under unit gates. The mutant check runs on the
       first gated RTL, before layout.
     - The sign-off's mutant check on the first gated RTL and in the
       release run, with the counts against the bars (release 1.1: 29 of
       30 and 17 of 20).
   * - P3
     - The SRAMs are already selected only on an access, and an
       unselected SRAM draws no clock energy, so gating their clocks
       saves nothing.
     - minor
     - The selects are kept as they are and no saving is counted for
       them.
     - The power table by unit and class (specification section 11.2),
       SRAM rows before and after.
   * - P4
     - The bar needs about 18 mW of savings. A held flip-flop costs about
       3.5 uW, about 28 mW in all, and about 1,200 free-running
       flip-flops (about 5 mW) have no load condition, so gating only
       the groups that have one cannot reach the bar.
     - minor
     - Free-running groups go under unit gates, and the budget by unit
       and class stands in the specification.
     - The power table by unit and class before and after (section 11.2).
   * - P5
     - Gated subtrees are not balanced. The tree builder does not balance
       levels, so a gate placed among its flip-flops becomes a leaf of
       the main tree, and a unit of 1,400 flip-flops behind it arrives
       0.7 to 0.9 ns late, which puts an ``est_`` port register at the
       edge of its 500 ps window.
     - minor
     - Every gated subtree is balanced against the ungated tree, port
       registers stay on ungated leaves, each gate's arrival is reported,
       and the smallest group worth a gate counts the buffer added on
       each gated net.
     - ``make port-clock`` on the routed layout and the clock tree's
       report of each gate's arrival.

10 Findings on the Correction Buffer ECO
===========================================

In release 1.2 a correction word that finds both entries of the correction
buffer full is dropped, and the two older words leave in order. The front
end applies each word as its new correction, so after ``corr_ready`` has
been low across three words it applies two stale corrections and never the
newest one. Release 1.3 keeps the newest word, and the change is made as an
ECO on release 1.2's routed database (specification, section 10.7). The
plan of the change was read once before the patch was written, by a reader
who had the customer's requirements, the plan and the released project and
no part in the plan. The reading found no fault in the RTL change itself.
With ``corr_ready`` low across three words the port keeps the first word
and the spare ends with the third, pop and push with both entries full move
the spare to the port and lose nothing, the port word never changes while
``corr_valid`` is high, the spare's clock gate (enable ``push``) covers
every new load, reset and reacquire behave as in release 1.2, and the
lost-word flag needs no change. Its findings are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A new top-level run for the stall would be the thirteenth. The
       testbench already has the twelve runs that the sign-off allows, so
       the ECO configuration's design check would fail and could never
       pass, and a bench of the project's own counts neither on the
       netlists nor at a release.
     - serious
     - The stall goes into the existing stalls run, with a case of its
       own from the reference model. Its ``corr_ready`` pattern is
       counted in bursts accepted, not in cycles, because back-pressure
       on the east link moves the cycle in which a word comes.
     - The ECO configuration's bench and gate-level runs of
       ``test=stalls``, which fail on release 1.2's RTL.
   * - E2
     - The phase-slope unit bench holds the port once N-3 words are seen
       and expects words N-4 and N-3 delivered. With the new rule the
       spare ends with word N-1, so every run with four or more words
       fails on the patched RTL, although only the correction port bench
       was named in the plan.
     - serious
     - The patch updates the phase-slope unit bench and the correction
       loops unit bench to expect the newest word kept.
     - ``make eco-unit-benches`` on the patched copy. Since release 1.4
       the unit benches are part of the main sources and run by ``make
       unit-benches``.
   * - E3
     - The correction loops unit bench cannot run on the routed netlist,
       which is flat and has no ``correction_loops`` module or ports.
     - minor
     - Unit benches run on RTL only. The netlist is covered by the
       top-level runs at gate level and by equivalence with the
       resynthesized copy.
     - The sign-off's gate-level runs and equivalence check of the ECO
       configuration.
   * - E4
     - A frozen check that starts from the layout tool's own database
       cannot be read by the sign-off, which reads DEF, so the check
       could not run and would fail.
     - minor
     - The start is the rebuilt release 1.2 final DEF, shown identical
       to the release run's by checksum.
     - The frozen check of the ECO configuration, and the checksum in
       the run record.
   * - E5
     - A rewire through ``spare_valid``'s next-state net matches the
       patched RTL only in reachable states. It differs at
       ``spare_valid`` = 1 with ``corr_valid`` = 0, so the
       register-by-register proof fails.
     - minor
     - The rewire gives the patched function in every state. The moved
       AOI21 input makes its AND term zero for every value of its
       inputs (specification, section 10.7).
     - The equivalence check and the RTL comparison of the ECO
       configuration.

================================================
11 Findings on the Release 1.4 Plan
================================================

Release 1.4 is the block's next full layout in the same footprint. It
takes release 1.3's rule of the correction buffer into the RTL and opens
every clock gate while the internal reset is asserted (specification,
sections 7, 8 and 10.7). The plan was read once, by a reader who had the
customer's requirements, the plan and the released project and no part
in the plan. The plan also held spare cells for later changes, which
findings R2, R3 and R5 removed.

The reading worked the following cases through and found them sound. From
a random start with the synchronizer's second flip-flop at 1, the internal
reset falls at the first edge. With it at 0, the open test enable clocks
every gate, and the gate's latch model, transparent while the clock is
low, overwrites its random state before the first rising edge. Nested
gates and the register file's entries load during reset as they do in
silicon. Every register behind a gate sees at least six edges with its
reset asserted. The gated clock has no glitch when the reset is asserted in
either phase of the clock. The test enable falls in the high phase after
the release and is timed as a gating check, with several ns of setup and
positive hold, and the recovery and removal checks are unchanged. In the
shift mode the test enable stays at 1. The workload draws about 0.02 mW
more, and a cycle with every gate open stays below the busiest window, so
the decap budget holds. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The sign-off's lock held release 1.2's RTL, testbench and cases.
       Taking release 1.3's change into the sources and changing the test
       enable edit the RTL of ``correction_loops`` and ``oneseg_sync`` and
       the testbench, so the first commit of release 1.4 would fail the
       lock check and no later run could pass.
     - serious
     - During release 1.4 the lock holds only the limits. Every run, case
       and check of release 1.3's patched testbench stays and passes
       bit-exact, and release 1.3's coverage and mutant figures are the
       floor.
     - The sign-off's lock check in CI. The testbench runs against
       release 1.3's results.
   * - R2
     - Spare flip-flops with tied clocks would leave about 160 register
       pins unclocked. The flow's own constraint check reports them, so
       the flow stage of CI would stop in both modes, and the scan stitch
       would take every spare scan flip-flop into the chains.
     - serious
     - No spare cells (R3).
     - None needed.
   * - R3
     - Spare gates with tied inputs and open outputs reach no output,
       against the requirement that every cell serve the function.
     - serious
     - The layout has no spare cells. A later change keeps release 1.3's
       rule. It is made metal-only where the mapped netlist can be
       rewired, and otherwise as the smallest change of cells in free
       sites (specification, section 10.7).
     - None needed.
   * - R4
     - An assertion on the gates in the testbench would need names inside
       the design, which the testbench may not reach and the flat netlist
       does not have. Twenty random-start seeds as new testbench runs
       would exceed the twelve runs that the sign-off allows.
     - minor
     - The assertions are in the RTL, in the gate wrapper
       (``test_enable_passes_edge``) and beside the reset synchronizer
       (``gates_open_in_reset``). The twenty seeds run as the project's
       own script on the RTL.
     - ``make random-start`` (seeds 1 to 20), which fails on release
       1.3's test enable (``make random-start-test``). The RTL assertions
       in every testbench run.
   * - R5
     - The spare cells' pitch, area and reach did not agree. At a pitch of
       150 um, about 80 clusters of about 218 um2 take 2.3% of the logic
       area, not 1.5%, and the farthest point is 150 um of routed wire
       away, not about 100 um.
     - minor
     - Withdrawn with the spare cells (R3).
     - None needed.

================================================
12 Findings on the Release 1.5 Plan
================================================

Release 1.5 adds a speed grade of 150 MHz (6.666 ns) with the function,
the outline and the pins of release 1.4. One layout is closed against the
grade's constraints and must pass the sign-off under both the
requirements' limits (137.5 MHz) and the grade's (specification, sections
1 and 12.2). The plan of the grade (architecture plan, section 15) was
read once, independently, by one reader who had the customer's
requirements, the plan, the released project and the kit's Liberty files,
looking for faults against the budgets and the limits.

The reading worked the following cases through and found them sound.
Against the pin, the grade's budgets leave 2.326, 4.006, 3.636 and
3.356 ns inside the block on the FFT, sample, estimate and north links,
against 2.540, 4.370, 3.970 and 3.670 ns at 137.5 MHz, before the
uncertainty. Every setup check is therefore tighter at 150 MHz, while
hold, the shift mode and the port flip-flops' clock window are the same
in both configurations, so a layout that passes the grade passes the
requirements' limits. Register-to-register paths lose 0.604 ns. The
register file's read, bypass and write paths keep +0.335, +0.65 and
+0.877 ns at 6.666 ns, the FFT and sample inputs keep about 1 ns after
hold padding, and the gating checks keep +0.227 and +0.68 ns. Power on
the workload scales to about 34.9 mW against the bar of 50 mW. The settle
time still separates pilots across a burst boundary. The locked testbench
pins the 46th edge of a correction word's load, the symbol start 13 edges
after its sample, a settle time of at least 25 edges and a latency of at
most 20, but neither the exact latency nor the credits.

A placed trial of release 1.4's RTL under the grade's functional
constraints (estimated wires, slow corner, 5% derates and the setup
uncertainty) had -0.462 ns of setup after the clock stage, at the
``fft_ready`` output with its flip-flop clocked at about 1.9 ns. The other
failing endpoints were ``sync_error[3]`` and ``sync_error[1]`` at their
outputs (-0.004 and -0.002 ns) and one register-to-register path, the
symbol-to-symbol product of ``phase_slope`` into ``z_im`` (-0.019 ns). That
path meets in the routed layout at +0.180 ns (run r27), so the RTL keeps
its pipeline. The operand
path through the error's saturation, which the plan expected to fail, met
at +0.332 ns, and hold was +0.150 ns. The findings on the plan are listed
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A separate clock branch from the root would put ``fft_ready``'s
       flip-flop at about 1.2 ns. The sign-off holds every port
       flip-flop within 0.5 ns of the port flip-flops' mean (1.790 ns at
       the slow corner in run r25), so 1.29 ns is the earliest arrival
       allowed, and the ``clocks`` item fails in both configurations.
     - serious
     - No separate branch. The flow's clock stage clocks late output port
       flip-flops early up the existing tree, found by a query of the
       output ports' paths, and no earlier than 0.40 ns before the mean
       at the slow corner. The input port flip-flops stay at the mean.
       ``fft_ready``'s path from its clock pin takes about 0.68 ns, so
       0.15 ns of advance is not enough. Its flip-flop is a listed timing
       offset in both configurations and climbs the same tree to the net
       of the buffer that switches at 1.23 ns, 0.62 ns before the mean
       on the clock stage's estimates (0.71 ns extracted, run r27f).
       Each step is tried on the estimated wires and kept only where it
       gains and no other port flip-flop falls behind the window. The
       routed ECO only trims (specification, section 12.2).
     - The sign-off's ``clocks`` and port budget items in both
       configurations, and ``make port-clock`` with ``make
       port-clock-test`` (run r27f: the other 286 port flip-flops within
       0.216 ns of their mean at sign-off, ``fft_ready`` listed).
   * - S2
     - The latency reserve was stated as 4 cycles from 16, but a
       configuration word discarded inside a burst adds to the 16. The
       packets run measures 17, and a word discarded just before carrier
       K-1 gives 18 against the limit of 20, so three added stages give 21
       there.
     - minor
     - The reserve is 2 cycles, counted from the 18 cycles of a word
       discarded just before K-1, and every stage between the FFT port
       register and the east port register counts against it
       (specification, section 6). The plan adds none.
     - ``FIGURE estimate_latency_cycles`` of every run that holds
       ``est_ready`` high, against the locked bar of 20. No bench run
       discards a word just before K-1: ``make link-timing-probe``
       measures that case (18 cycles, run r34) and judges nothing, so a
       third added stage would pass the bench at 20.
   * - S3
     - The estimate buffer's depth follows only the tracker's delay. Two
       stages elsewhere (a third interpolation stage and one before the
       east port register) raise the carriers in flight at full rate by
       two against the same 18 entries, so ``fft_ready`` falls inside a
       burst and a mode-3 symbol takes more than 432 cycles.
     - minor
     - The depth and the credits are derived from the whole distance
       between the framing register and the east port register, plus the
       two words under the registered ready and the credit that returns a
       cycle late (specification, section 12.4). With no stage added they
       stay at 18.
     - ``FIGURE symbol_accept_cycles`` 432 in the workload run, and the
       estimate output's unit bench at any new depth.
   * - S4
     - A register after the multiply-accumulate units' operand selection
       adds a cycle to every product and moves the rate chain's last
       product into the next pilot's cycle 3, where both units are busy,
       so the specification's schedule collides.
     - minor
     - A stage in the tracker needs the occupancy table redone before the
       RTL changes. A register on the register-file side of the selection
       (the saturated innovation) shifts the whole update by one cycle and
       fits (specification, section 3.4). No tracker stage is planned,
       because the operand path through the error's saturation met in the
       trial.
     - The tracker unit bench at 16, 24 and 32 entries and the bit-exact
       testbench runs.
   * - S5
     - The plan justified an advanced SRAM clock by the small setup at the
       macro inputs, which holds for the address, data and mask pins but
       not for ``A_MEN`` and ``A_WEN`` (0.31 to 0.97 ns of setup in the
       slow views of the 256 x 48 and 256 x 64 macros).
     - minor
     - An advance is bounded by the slack of the select and write-enable
       paths at 6.666 ns (specification, section 12.3). No SRAM clock is
       advanced.
     - The sign-off's setup items on the SRAM input pins in both
       configurations.

Four findings on release 1.4 come from what landed, the records of run
r25 and the trial placement, and not from its plan. They continue the
numbering of section 11 and are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6
     - The mutant check of release 1.4 catches 28 of 30 mutants over all
       modules, one below release 1.3's 29 of 30, which finding R1 of
       section 11 made the floor. The new survivor, mutant 14 (a gate's test enable
       inverted), changes no functional output, so no testbench run
       catches it (section 5).
     - minor
     - A better test and no change to the design. The clock gate wrapper
       asserts that a gate whose enable and test enable are both low at a
       rising edge keeps its gated clock low (``closed_gate_holds_edge``).
       The sign-off's mutant check simulates the RTL without assertions
       and flattened, so a second bench (``tb/gate_test_enable_tb.sv``),
       run as an extra bench, checks every gate cell's test pin against
       the reset and scan pins (specification, section 7). It also
       catches mutant 108, the test enable without the reset, a new
       survivor of this release's draw. The top-level testbench's m1g0
       and m2g1 runs start from a random state of the whole design, which
       catches mutant 108 with the design's own bench too.
     - ``make random-start-test`` (the assertion fails on both copies
       with the inverted test pin) and the sign-off's mutant check: 29 of
       30 over all modules and 18 of 20 in control logic, against 28 and
       18 with the design's own bench alone (run r29a). The extra bench
       does not count at the release bars, where the count over all
       modules stays at 28 of 30, with mutant 14 left (specification,
       section 7).
   * - R7
     - Every unit's gate enable input was named ``scan_en`` but carries
       ``scan_en | ~reset_n``. A unit bench or a reader that drives it as
       the scan port holds it at 0 through reset, where every gate must be
       open, and so works on a state that the block never has.
     - minor
     - The input is named ``test_enable`` in every unit (commit 60dc043).
       The top level's ``scan_en`` port is unchanged.
     - ``make unit-benches``, which passes on that commit, and the RTL
       assertions ``gates_open_in_reset`` and ``test_enable_passes_edge``
       in every testbench run.
   * - R8
     - ``fft_ready``'s early clock came only from the routed ECO, which
       judges hold on the extraction from before its change. In the trial
       at 150 MHz the clock stage clocked that flip-flop at about 1.9 ns
       and the port missed by 0.462 ns. The ECO's aim of +0.3 ns would
       need 0.76 ns of advance, beyond its move of at most 0.45 ns.
     - serious at 150 MHz
     - The early clock is designed into the clock stage by a query of the
       output ports' paths (S1), and the routed ECO only trims.
     - As S1.
   * - R9
     - The port buffers lay where buffer insertion left them. On the trial
       placement of release 1.4's RTL, ``fft_ready``'s output buffer lay
       69 um and ``fft_valid``'s input buffer 81 um from their pins. The
       FFT port region also held ``carrier_input``'s four ``sync_error``
       flip-flops, whose pins are on the north edge about 1.4 mm east of
       it, and ``sync_error[3]`` and ``sync_error[1]`` failed by 0.004 and
       0.002 ns in the trial.
     - serious at 150 MHz
     - After buffer insertion at placement, the port buffers of every
       signal port are moved onto their pins. The four ``sync_error``
       flip-flops leave the FFT port region and are placed at their pins.
     - The sign-off's port budget items in both configurations (run r27),
       and the distances on the new layout (run r27f). The FFT port
       buffers lie within 43 um of their pins, since they join the FFT
       port region's fence, which had held them 80 to 110 um below it.
       Later repair moves some other port buffers toward their
       flip-flops: 11 of them lie 50 to 195 um from their pins
       (``scan_out[7]`` the farthest), and the ``sync_error`` flip-flops
       28 to 105 um from theirs, all with +0.3 ns or more at their ports.
       On the layout of runs r29 and r31 the clock stage's hold repair
       puts a delay cell between 25 of the 28 FFT inputs and their
       buffers, 12 to 62 um from the pin, since every FFT input needs
       hold padding. Holding the port buffers and the nets from their
       pins from placement on moved those cells behind the buffers and
       brought every buffered port's first cell within 45 um of its pin,
       but setup at 150 MHz then read +0.166 ns against +0.371 ns on the
       phase slope's path, so that trial (run r32a) was not taken in.
