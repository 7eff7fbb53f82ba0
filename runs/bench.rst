Bench and workload
==================

``signoff run --only lock,design,bench`` at both levels: 11 of the 12 bench
runs pass against the model. The sustained workload prints
``FIGURE cycles_per_container 261.03`` against the goal of 256.

The run ``test=encoder`` fails:

::

    BENCH FAIL container 3 of merge 0 follows its predecessor after 277 cycles

Key 2 holds 4,096 evenly spread IDs, an array of array cost 256, in a lane
with ``W = 0``, and the next container's header follows 277 cycles later.
Counting the sequencer's bubbles in that run gives 412 cycles of waiting for
the lane and none for the output buffers: such a load writes 256 words, one a
cycle, so its window of 256 cycles has no room for the loader's latency. The
encoder alone, in its own test with a producer that never limits it, runs
containers of full cost at 256 cycles each. This run is listed in
``signoff/pending``.

The output buffers are not yet handed over word by word as the specification
describes: a key waits until the encoder has issued every read of its
buffer's previous container, because a merge write and an encoder read would
otherwise meet on one single-port SRAM in the same cycle. In the workload
this accounts for 203 of the excess cycles, and lane waits for 132.

The workload's figure also depends on which lane carries the heavy loads:
with full-window loads in a lane of low ``B[15:0]``, an early version of the
workload measured 305 and then 278 cycles per container, because a header
queued behind a long load is parsed only once that load has streamed. The
workload places its full-window loads in lane 3, whose ``B[15:0]`` is
highest.

Revision after the freeze
-------------------------

The lane's handover without idle port cycles, the encoder's read from the
cycle after a key's last write and the sequencer's slot rule by owed words
(design review U2, U4, U7) closed run ``test=encoder``. With ``signoff run
--only lock,design,bench`` on commit ``a23f1b3`` all runs pass at both
levels, and the workload prints 256.00 cycles per container.

.. list-table::
   :header-rows: 1

   * - Run
     - rtl-freeze-1
     - After the lane's handover and the encoder's early read
     - After the sequencer's slot rule
   * - ``encoder``, worst interval
     - 264
     - 258
     - 256
   * - ``workload``, cycles per container
     - 257.84
     - 256.42
     - 256.00
   * - ``merges``, worst interval
     - 263
     - 256
     - 256

The bench grew in this revision: ``sparse`` has a merge with back-to-back
delete-only keys, ``stalls`` two merges whose output stalls fill the
encoder's header and format queues, ``rst_fabric`` a fabric reset while a
partial last beat is held, and ``regs`` runs with seed 3 instead of 12, since sign-off takes at most twelve runs and only seed 3 reaches two encoder jobs finishing in consecutive cycles. A sweep of
the twelve tests with seeds 1 to 12 and the assertions on found one hang
(``regs`` with seed 3, and the new ``stalls`` merge): the encoder's release
pulse named the buffer of the next finished job when two jobs finished in
consecutive cycles, a fault that came with the early read. After its fix
(commit ``54046e8``) all 144 sweep runs pass.

Coverage and mutants, scored by sign-off with every run passing: lines and
branches 100% at both levels; the top's bench catches 29 of 30 general
mutants and 19 of 20 in control logic, the lane's 28 of 30 and 19 of 20.
The survivors, with the reason no test through the top's ports tells them
apart:

- lane: the buffer's ``header[0]`` and ``in_header_q`` stuck at 1. The input
  stage sends each container as exactly the payload its header counts, so
  the loader never sees a payload beat where a header is expected.
- lane: ``slot_first`` stuck at 1 in the pair state's ``passed``. A pair is
  taken only for a key the sequencer has not yet passed, since that key waits
  in the lane's key queue until its pair is done.
- top: the aligner's ``read_valid`` reset to 1. It makes one bubble's word
  nonzero, and the merge never loads bubbles.
- top: the merge's ``track_clear`` without its reset. It is a shift register
  whose input is held at 0 during reset, and the 16-cycle minimum reset
  empties it.

Directed cases
--------------

Three cases cover situations that no sign-off run reaches: the sequencer's
switch waiting for a head pair that still loads while its successor is
already chosen (design review U7), an empty delete-only container reaching a
lane whose pairs are both in use (V14), and ``cmd_clear`` returning the
loader's status to its reset state (V8). Their stimulus and expected output
come from the reference model like every other case (``python3
model/gen_cases.py early_switch delete_busy clear``), and the bench runs them
as ``+test=early_switch``, ``+test=delete_busy`` and ``+test=clear``.

They run outside sign-off, as ``make bench-directed``, for two reasons. The
output alone cannot show that the situation arose, so each run carries
probes bound into the sequencer or into every lane, and sign-off's bench may
not reach inside the design. Sign-off also takes at most twelve runs, all
of them in use, and repeats each of them for gate-level simulation and for
every mutant. Each level builds the bench with Verilator from its own file
list, the top from ``design.json`` with the sequencer's probe
(``tb/directed_top_probe.sv``) and the lane from ``designs/ism_lane.json``
with a probe in each lane (``tb/directed_lane_probe.sv``). A run passes when
its output is bit-exact, no probe check fails, and every situation listed for
its case and level in ``flow/bench/level.mk`` is printed as reached. The
twelve sign-off runs also go through both probes, whose checks must hold
there too.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Case
     - Stimulus
     - What the probes show
   * - ``early_switch``
     - Lane 0 (``W = 192``) loads key 1 as a list of 1,656 runs at one run a
       cycle, 128 of them in each of its last two words, and its words from
       64 up are the tail of output key 2. Its next key heads the queue only
       once the stream has passed the run list. A second merge does the
       same in lane 2 (``W = 128``), with 128 runs in each of the last four
       words and the successor in lane 3.
     - Top: the successor is chosen while the head pairs load. Head slots
       wait while their pair owes words (2,208 cycles in all), none is
       issued with more owed words than the room, and the slow last words
       let every slot of the key go before its load ends. The switch then
       waits (52 cycles for key 1, 51 for key 2 of the second merge), and
       no switch leaves a posting load unfinished. Lane: the last slot of
       the key arrives with 254 (lane 0) and 253 (lane 2) words final, and
       the next key's first slot arrives only after the pair is done.
   * - ``delete_busy``
     - Empty delete-only keys 3 and 5 of lane 0 (``W = 0``) and key 2 of
       lane 1 (``W = 64``) follow light keys, which load far faster than
       their 256 slots. Key 5 ends its segment.
     - Lane: each key arrives while both pairs hold other keys, and its next
       header arrives before the take. The keys are taken in order 324, 515
       and 764 cycles after arriving and are done one cycle after the take.
       Top: the input stage reports each key while both pairs are busy, and
       its pair is taken before the sequencer passes it.
   * - ``clear``
     - Merge 0 ends with lane 0 holding key 5 in pair 1, with
       ``stat_load_pair`` at 1 and word 255 all ones, and lane 1 holding its
       third key in pair 0. Merge 1 starts at output key 6, the key after
       merge 0's last, with lane 0's key 5 again and a bit shift of 128.
       Merge 2 repeats merge 0.
     - At every ``cmd_clear`` the status is not at its reset value. From
       eight cycles after ``cmd_clear`` until the next merge starts it is
       (pairs free, ``stat_load_pair`` and ``stat_load_words`` 0), and pair
       0 is taken first, also in lane 1 after a last take of pair 0. In lane
       0 the carry word left from merge 0 would move bits into word 0 of key
       6 under the new shift, and the output shows that it does not.

With ``NUM_CORES=4``, ``make bench-directed`` took 7 min 52 s on the mended
RTL, almost all of it the two Verilator builds, beside a placement job on
the same machine. The three cases simulate 5,014, 1,830 and 4,646 cycles,
and each run takes under a second. At each level 20 runs pass: the three
cases, the twelve sign-off runs and the five merge end and rate runs of the
next section, whose two listed misses run in the same target.

Run through the probes, the sign-off runs turn out to reach parts of these
situations, but not the parts that the cases target:

- Status left at ``cmd_clear``, and pair 0 taken first after a last take of
  pair 0, occur in most runs (``basic``, ``merges``, ``order``, ``overrun``,
  ``rst_both``, ``sparse``). Until now nothing checked them. The carry word
  under a new shift occurs in none.
- The lane's view of ``early_switch`` occurs in ``stalls``, where the
  sequencer waits for a choice (at ``9bcaec2`` also in ``basic`` and
  ``merges``). The sequencer's switch wait, with its successor already
  chosen, occurs in none. A head slot waiting for owed words occurs in all
  but ``order``.
- In ``sparse`` an empty delete-only key (lane 3, key 4) arrives while both
  pairs are busy, but it is taken before its next header arrives. So the
  take never decides its done.

Each case was seen to fail on bad inputs, which ``make bench-directed-bad``
repeats (28 min 59 s on the mended RTL, with eight more builds):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Result
   * - Expected output with one bit flipped, each case at both levels
     - ``BENCH FAIL merge 1 output beat 9 (container 3) differs``
       (``early_switch``), ``merge 0 output beat 9`` (``delete_busy``),
       ``merge 1 output beat 4`` (``clear``)
   * - Each case judged by the situations of another case, at both levels
     - Not reached, for example ``switch_wait owed_wait`` for ``clear``
   * - Sequencer whose switch does not wait for ``head_done``
     - ``early_switch``: switch from key 1 while lane 0 still loads its head
       pair (254 words final), cycle 1782
   * - Sequencer whose stalled head read goes as soon as its word is
       written (``ready_same`` without its owed term)
     - ``early_switch``: head slot 192 of key 1 in lane 0 with 136 words
       owed and no head reads in the last five cycles, cycle 598
   * - Input stage that takes an array's last word from the first entry of
       its last beat
     - ``early_switch``: lane 0 writes word 3 of source key 0 above its
       reported last word 2, cycle 148
   * - Loader whose ``settled`` leaves out the take
     - ``delete_busy``: the merge ends before delete-only key 5 is done
   * - Loader whose ``load_pair`` and ``load_words`` have no reset
     - ``clear``: status after ``cmd_clear`` shows load pair 1 and 256 words,
       cycle 1440

The faulty loader without the take term fails only on key 5, the key that
ends its segment. While a posting header waits behind the key, the loader
sets done in every cycle until the take, so the done still follows the take.
The sequencer takes a delete-only key as done from the input stage's report
and never from this done, so the output cannot show the fault either way.

The checks are weaker than the rules they follow. The slot rule check
takes the lane's live progress, which is one or two cycles fresher than the
sequencer's, so a slot issued that much early can pass it. It bounds the
owed words by every last word that the input stage reported in the merge
and trusts those reports, which a second check holds at or above every
posting write of their key. The switch check watches posting loads only.
The top's delete-only view cannot tell an empty container from others,
because the input stage reports every delete-only key. The runs use
the memory and clock gate models in ``tb/models`` under Verilator, which
reads unknown data as zero, and no gate-level netlist was simulated.

Merge end and output rate
-------------------------

Seven runs cover two faults of the RTL at commit ``9bcaec2``: a merge that
ends on a delete-only key leaves its lane unable to load, and the output
rate falls below one container per 256 cycles in cases that the Throughput
section of the specification claims. All seven fail on that RTL. Sign-off's
bench takes at most twelve runs, all of them in use, so these run in ``make
bench-directed`` at both levels and through the probes, with the plusargs
given in ``flow/bench/level.mk``.

Stimulus and expected output come from the reference model and are checked
by the naive implementation like every other case (``python3
model/gen_cases.py delete_end rate_load rate_lanes rate_choice rate_entries
rate_idle rate_mix``). ``rate_lanes`` takes the four-lane merge from the
generator of ``rate_load``, and ``rate_entries`` the merge of arrays from
that of ``rate_choice``. Both streams run
at full rate: a beat is offered in every cycle and ``m_axis_tready`` is
always high.

``delete_end`` runs six pairs of merges. The first merge of each pair
ends on a delete-only key, and the second uses the same lane. A merge whose
ports take no beat for 2,000 cycles is reported as hung and abandoned with a
fabric reset, and the run goes on to the next pair, so that one run shows
every case that hangs. The run fails at its end, naming the first hang and
the number of hangs. On the mended RTL every merge ends with the model's
output.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Merges
     - Case
     - At ``9bcaec2``
   * - 0, 1
     - Lane 0, an array delete of key 0 with one ID in each of words 0 to
       19, then key 0 with IDs 11 and 4,000 right after the end header
     - merge 1 hangs with all 6 input beats and none of 3 output beats
       taken
   * - 2, 3
     - The same with 6,000 idle cycles between the merges
     - merge 3 hangs in the same way
   * - 4, 5
     - Lane 2, a delete of 32 runs over 160 words
     - merge 5 hangs
   * - 6, 7
     - Lane 1, two delete-only keys of 60 words each
     - merge 7 hangs with 8 of 9 input beats taken
   * - 8, 9
     - Lane 0, then a bitmap of key 0 in the second merge
     - merge 9 hangs with 8 of 133 input beats taken
   * - 10, 11, 12
     - Lane 3, then a merge of lanes 0 to 2, then lane 3 again
     - merge 11 passes, merge 12 hangs

The rate runs count the cycles between successive output headers of each
merge and fail when any interval exceeds 256. The count starts at the
header of container 2 of each merge, and of container 4 in ``rate_mix``.
The keys before it load into an idle lane, where each load waits for the
load before it rather than for a pair's reads, and in ``rate_mix`` every
lane has held a key from container 4 on. Every interval after that is
counted, up to the merge's last container. The run prints the largest and
the mean interval of every merge and fails once all its merges have been
compared.

``rate_load`` also times a lone bitmap into an idle block, from the
acceptance of its header to that of its last payload beat. The Loader
section of the specification loads a bitmap in 256 cycles, the beats that
wait in the skid and lane buffers only shorten that time at the port, and
the credit loop adds at most five cycles, so the limit is 261 cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 38 16 16 16

   * - Run, merge
     - Case
     - ``9bcaec2``
     - ``9bcaec2``, 32 entries
     - Mended RTL
   * - ``rate_load`` 0
     - Lane 3, one bitmap, end headers after it
     - 480 cycles
     - 467 cycles
     - 250 cycles
   * - ``rate_load`` 1
     - Lane 0, one bitmap after the other three end headers
     - 484 cycles
     - 468 cycles
     - 251 cycles
   * - ``rate_load`` 2
     - Lane 3, 12 bitmaps, every word nonzero
     - 502, mean 502.00
     - 502, mean 502.00
     - 256, mean 256.00
   * - ``rate_load`` 3
     - Lane 1, the same after the other three end headers
     - 502, mean 502.00
     - 502, mean 502.00
     - 256, mean 256.00
   * - ``rate_load`` 4 to 7
     - Lane 0, 12 arrays of 1, 2, 4 and 8 entries in every word
     - 386, 314, 278, 264 (mean 262.22)
     - 496, 386, 314, 278
     - 256 in each, mean 256.00
   * - ``rate_load`` 8
     - Lane 2 with ``BASE2`` 0x00040dfa (``W = 13``), 12 bitmaps
     - 486, mean 459.40
     - 486, mean 459.40
     - 256, mean 256.00
   * - ``rate_lanes`` 0
     - Four lanes on 12 keys, an array with one entry in every word
     - 572, mean 572.00
     - 503, mean 503.00
     - 610, mean 610.00
   * - ``rate_choice`` 0
     - Lane 0, 24 bitmaps, the end headers of lanes 1 to 3 last
     - 266, mean 262.19
     - 260, mean 258.10
     - 256, mean 256.00
   * - ``rate_entries`` 0
     - Lane 2, 24 arrays of 16 entries in every word
     - 266, mean 262.19
     - 260, mean 260.00
     - 258, mean 258.00
   * - ``rate_idle`` 0, 1
     - ``BASE0`` 0x0000eb6d, ``BASE1`` 0x0010efc3, lane 0 alone on 24 keys
       with loads of at most 66 words, the end headers of lanes 1 to 3
       last
     - 310, mean 271.55, and 306, mean 265.36
     - 298, mean 263.36, and 294, mean 259.73
     - 256, mean 256.00, in both
   * - ``rate_mix`` 0, 1
     - 64 keys, key ``k`` from lane ``k mod 4``: arrays of 300 to 1,800
       random IDs, bitmaps and lists of 10 to 200 runs
     - 257, mean 256.00, and 257, mean 256.02
     - 257 and 257
     - 256, mean 256.00, in both

The first two rows give the bitmap's acceptance time, the others the largest
header interval. The last column is the mended RTL, uncommitted, at
``ENTRIES_PER_CYCLE`` 16. ``rate_mix`` passes only with the encoder's part
of it, and without that part it still gave 257 cycles on both merges. The
failing lines at ``9bcaec2`` (``ENTRIES_PER_CYCLE`` 16, in the order of the
runs above, starting with ``delete_end``) are:

::

    BENCH FAIL merge 1 takes no beat at either port for 2000 cycles, 6 of 6 input beats and 0 of 3 output beats taken, 6 merges hung in all
    BENCH FAIL the bitmap of merge 0 takes 480 cycles from its header to its last payload beat, limit 261, 2 bitmaps over the limit, 63 header intervals above 256 cycles
    BENCH FAIL container 3 of merge 0 follows its predecessor after 572 cycles, 9 header intervals in all above 256 cycles
    BENCH FAIL container 3 of merge 0 follows its predecessor after 262 cycles, 21 header intervals in all above 256 cycles
    BENCH FAIL container 3 of merge 0 follows its predecessor after 262 cycles, 21 header intervals in all above 256 cycles
    BENCH FAIL container 4 of merge 0 follows its predecessor after 290 cycles, 16 header intervals in all above 256 cycles
    BENCH FAIL container 15 of merge 0 follows its predecessor after 257 cycles, 3 header intervals in all above 256 cycles

Every merge that ends gives output identical to the model's, so the runs
fail only on the hangs and the rate. The contents of ``rate_mix`` come from
generator seeds 2023 and 2026, chosen because the RTL at ``9bcaec2`` shows an
interval of 257 on them. Six of the sixteen seeds from 2020 to 2035 do. With
the first merge of each ``delete_end`` pair replaced by a delete-only key of
nine words, which that RTL ends cleanly, all 13 merges pass, so the second
merges' expected output and the pairing are sound.

Listed misses
~~~~~~~~~~~~~

On the mended RTL ``delete_end``, ``rate_load``, ``rate_choice``,
``rate_idle`` and ``rate_mix`` pass, and ``make bench-directed`` fails
unless they do. ``rate_entries`` joined them with the loader's change below.
``rate_lanes`` missed the rate (610 cycles at every counted key), and
``rate_spread`` later joined it. Both were held open by rows of
``signoff/pending`` through a gate in ``scripts/pending_gate.py`` that
accepted only a header interval above 256 cycles, until they became runs
that must pass (see Rate runs in the lane below). ``rate_mix`` had left the
gate before: with the encoder's part of the mended RTL it passed while it
still had a row, the gate failed with the row unused, and the row was
removed. ``make bench-directed`` on the mended RTL gave, at each level:

::

    BENCH-DIRECTED PASS top test=delete_end,seed=12: 13002 cycles, the probes' checks held
    BENCH-DIRECTED PASS top test=rate_load,seed=13: 28906 cycles, the probes' checks held
    BENCH-DIRECTED PASS top test=rate_choice,seed=14: 6930 cycles, the probes' checks held
    BENCH-DIRECTED PASS top test=rate_idle,seed=15: 13358 cycles, the probes' checks held
    BENCH-DIRECTED PASS top test=rate_mix,seed=16: 34302 cycles, the probes' checks held
    BENCH-DIRECTED PASS top test=rate_entries,seed=18: 6934 cycles, the probes' checks held
    top known misses:
    OPEN  bench_rate_lanes: BENCH FAIL container 3 of merge 0 follows its predecessor after 610 cycles, 9 header intervals in all above 256 cycles [...]
    OPEN  bench_rate_spread: BENCH FAIL container 3 of merge 0 follows its predecessor after 260 cycles, 17 header intervals in all above 256 cycles [...]
    2 findings, OPEN

``make bench-directed-bad`` builds the mended RTL with a fault for each kind
of run and requires the run to fail:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Result
   * - Sequencer whose merge ends without the idle condition (``merge_end``
       without ``snap_idle``)
     - ``delete_end``: merge 1 takes the rest of merge 0's input and ends at
       once, ``BENCH FAIL merge 1 output beat 0 (container 0) differs``
   * - Sequencer whose stalled head read goes as soon as its word is
       written (``ready_same`` without its owed term)
     - ``rate_load``: ``BENCH FAIL the bitmap of merge 0 takes 480 cycles
       from its header to its last payload beat, limit 261, 2 bitmaps over
       the limit, 63 header intervals above 256 cycles``, the figures of
       ``9bcaec2``

Both faults are built without the probes, so that the runs' own checks
catch them.

The five runs that pass simulate 6,930 to 34,302 cycles each, in under a
second. ``signoff run --only bench`` passes its 16 items on the mended RTL
with the twelve runs of ``design.json``, in 40 s.
``make bench-entries32`` builds a copy of the RTL with ``ENTRIES_PER_CYCLE``
at 32 in the build folder and runs the seven runs on it, outside CI and
sign-off (3 min 31 s). On the mended RTL every counted interval is then 256
cycles and the lone bitmaps are taken in 242 and 243 cycles, except in
``rate_lanes`` (281, mean 269.89). ``rate_entries`` passes there, as its
cause implies.

Loader overlap and the registered last-word bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's loader takes an array's first window in its header's cycle and
closes a container's last word in the operation of its last window, and the
queue takes a third word after a container's last operation (design review
U17). The sequencer's last-word bound is read from its registered limits
(U18). ``rate_entries`` then passes at 256 cycles and is a run that must
pass. ``rate_spread`` was added as a listed miss for the cause that remains
in the loader, windows whose entries touch three words.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run
     - ``69bd295``
     - ``49e6a5e``, 16 entries a cycle
     - ``49e6a5e``, 32 entries a cycle
   * - ``rate_entries``
     - 258, mean 258.00
     - 256 (6,934 cycles in all)
     - 256 (6,930)
   * - ``rate_lanes``
     - 610
     - 610, listed miss
     - 256 (3,890)
   * - ``rate_spread``
     - not run
     - 262, mean 259.05, listed miss
     - not run

The other rate and merge end runs of ``make bench-directed`` give the same
cycle counts at both levels as at ``69bd295``, the sign-off runs take up to
96 cycles fewer (``rst_fabric`` 7,742 to 7,646), and all pass through the
probes. ``make bench-entries32`` passes every run, ``rate_lanes``
included. 350 random merges of the review harness (six merges each, with
input gaps and output stalls) gave no failure on the same RTL, a scratch run
outside the repository.

Rate runs in the lane
~~~~~~~~~~~~~~~~~~~~~

``rate_lanes``, ``rate_spread`` and the new ``rate_kinds`` are runs that
must pass, at ``ENTRIES_PER_CYCLE`` 16 in ``make bench-directed`` and at 32
in ``make bench-entries32``. The gate of the listed misses, its two rows in
``signoff/pending`` and its two bad inputs in ``make bench-directed-bad``
are taken out, so any rate run that fails makes its target fail. At 16
entries a cycle the first two miss for the causes that the Throughput section
of the specification gives, the lane buffer of four beats behind the stream's
order and 16-entry windows whose entries touch three words. The cause of the
257-cycle intervals of ``rate_kinds`` was not traced.

``rate_lanes`` has a second merge, lanes 0 to 2 on 12 keys with an array of
one entry in every word and lane 3 empty, all four end headers after the last
container. It is drawn from a generator of its own, so the case files of
``rate_load`` are unchanged. ``rate_kinds`` sends 40 consecutive keys, each
at random a bitmap with no zero word or an array of 4,096 entries with 16 in
every word. Merges 0 and 1 take them from lane 1 and from lane 3 alone. In
merge 2 key ``k`` comes from lane ``k mod 2``, with ``BASE0`` 0x00a18a7d and
``BASE1`` 0x00a15926 (``H`` 161 in both, ``W`` 138 and 89, ``S`` 125 and
38), so every output key is built from the head of one lane's key and the
tail of the other's. In every merge at least four bitmaps follow an array in
the same lane. The shared ``H`` keeps one container a key on the stream. A
first version of merge 2 with keys 0 to 19 in both lanes needed 258 beats a
key, more than the stream carries in 256 cycles, and gave 505 to 510 cycles,
so it was not kept. The bench's stimulus memories hold 16,384 beats each,
since ``rate_kinds`` has 15,492 input and 15,529 output beats.

The figures below are from the RTL of ``rtl-freeze-5``, before the change
that these runs are for.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Run, merge
     - Case
     - Before the change, 16 entries
     - Before the change, 32 entries
   * - ``rate_lanes`` 0
     - Four lanes on 12 keys, one entry in every word
     - 610, mean 610.00
     - 256, mean 256.00
   * - ``rate_lanes`` 1
     - Lanes 0 to 2, the same
     - 492, mean 492.00
     - 256, mean 256.00
   * - ``rate_spread`` 0
     - Lane 2, 24 arrays of 4,096 random entries in words 0 to 199
     - 262, mean 259.05
     - 256, mean 256.00
   * - ``rate_kinds`` 0
     - Lane 1, 40 keys, 17 bitmaps and 23 arrays
     - 257, mean 256.30
     - 257, mean 256.30
   * - ``rate_kinds`` 1
     - Lane 3, 40 keys, 17 bitmaps and 23 arrays
     - 257, mean 256.19
     - 257, mean 256.19
   * - ``rate_kinds`` 2
     - Lanes 0 and 1 by key parity, shifted bases
     - 256, mean 256.00
     - 256, mean 256.00

``make bench-directed-top`` (``NUM_CORES=4``, 6 min 11 s with its build)
passes its other 21 runs as before and fails these three:

::

    BENCH-DIRECTED FAIL top test=rate_lanes,seed=17: BENCH FAIL container 3 of merge 0 follows its predecessor after 610 cycles, 18 header intervals in all above 256 cycles
    BENCH-DIRECTED FAIL top test=rate_spread,seed=19: BENCH FAIL container 3 of merge 0 follows its predecessor after 260 cycles, 17 header intervals in all above 256 cycles
    BENCH-DIRECTED FAIL top test=rate_kinds,seed=20: BENCH FAIL container 3 of merge 0 follows its predecessor after 257 cycles, 18 header intervals in all above 256 cycles

``make bench-entries32`` (5 min 18 s with its build) passes every run but
``rate_kinds``, which fails with the same line. Neither the lane level of
``make bench-directed`` nor ``make bench-directed-bad`` was run on these
files, and sign-off's bench was not run with the larger stimulus memories.

After the change
~~~~~~~~~~~~~~~~

The lane RTL of ``rtl-freeze-6`` (design review U19 to U21) holds ten beats
of input buffer below 32 entries a cycle, takes a bitmap beat into the merge
stage's operation registers whenever the gather stage is empty, takes up to
three word groups in a gather step and queues seven words with three pushes
a cycle. On it every run of ``make bench-directed`` passes at both levels
(48 runs through the probes, ``NUM_CORES=4``), and every run of ``make
bench-entries32`` passes. The largest interval is 256 cycles in every
merge of the three runs at both values:

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Run, merge
     - Case
     - After the change, 16 entries
     - After the change, 32 entries
   * - ``rate_lanes``
     - Four lanes, then lanes 0 to 2
     - 256 (7,742 cycles in all)
     - 256 (7,742 cycles)
   * - ``rate_spread``
     - Lane 2, 24 arrays of 4,096 random entries in words 0 to 199
     - 256 (6,934 cycles)
     - 256 (6,878 cycles)
   * - ``rate_kinds``
     - Lanes 1 and 3 with bitmaps after arrays, lanes 0 and 1 in turn
     - 256 (33,038 cycles)
     - 256 (33,042 cycles)

::

    BENCH-DIRECTED PASS top test=rate_lanes,seed=17: 7742 cycles, the probes' checks held
    BENCH-DIRECTED PASS top test=rate_spread,seed=19: 6934 cycles, the probes' checks held
    BENCH-DIRECTED PASS top test=rate_kinds,seed=20: 33038 cycles, the probes' checks held

``make bench-directed-bad`` passes with four new faults, each built without
the probes and each failing its run on the header intervals:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Result
   * - Lane buffer of four beats (``lane_buffer_four``)
     - ``rate_lanes``: 601 cycles, 18 intervals above 256
   * - Bitmap beat that waits for the merge stage (``bitmap_waits``)
     - ``rate_kinds``: 257 cycles, 18 intervals above 256
   * - Gather step of two groups at most (``two_groups``)
     - ``rate_spread``: 258 cycles, 15 intervals above 256
   * - Queue room of three words for every step (``room_three_words``,
       in place of the earlier ``no_third_word``)
     - ``rate_spread``: 257 cycles, one interval above 256

The last fault is caught by one interval only, so ``rate_spread`` is a thin
test of the room rule. The 350 random merges of the review harness (six
merges a case with input gaps and output stalls) pass on this RTL, and the
RTL four-state runs of both levels pass.

Scratch simulations outside the repository gave 256 cycles for 4,096 random
entries in 160 to 240 words on one lane, and up to 260 cycles for 250 and
256 words, where the pair's port has no spare cycle (the specification's
Throughput section lists it); lane 3 alone with 210 words gave one interval
of 258 in 23, in the sequencer's reads rather than the loader, which was not
traced.

Sign-off's bench, coverage and mutants pass at both levels on this RTL
(``make ci-bench-top ci-bench-lane``): 16 and 15 bench items, lines and
branches 100%, mutants 28 of 30 and 19 of 20 at the top, 27 of 30 and 18 of
20 in the lane. Three survivors are new, and each is equivalent:

- top: ``item_entries[25]`` stuck at 1 in the gather stage's first-entry
  word pick. Entry 1 is never the first unconsumed entry of a step: a step
  leaves the item at its second or third change flag, which stand at entry 2
  or later, or finishes it.
- lane: ``take_three`` stuck at 0 in ``take_two``'s ``~take_three`` term.
  Every user of the two decodes tests ``take_three`` first, so the term is
  redundant.
- lane: the pair state's ``read_out`` set to 1 when the pair is freed.
  ``handover`` needs the pair valid and armed, and the next take clears
  ``read_out``.

The other survivors are those listed above (the buffer's ``header[0]``,
``in_header_q``, ``slot_first`` in ``passed``, the aligner's ``read_valid``
reset and the merge's ``track_clear`` reset).

Rate runs of five more stream shapes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five runs hold stream shapes that still miss 256 cycles a container on the
RTL of ``rtl-freeze-6``. They are measured like the other rate runs, with
both streams at full rate, the end headers last and every interval from
container 2 of each merge counted. Their stimulus and expected output come
from the reference model (``python3 model/gen_cases.py rate_shift
rate_handover rate_undecided rate_long rate_windows``).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Contents
   * - ``rate_shift``
     - One lane on consecutive keys, each a bitmap with no zero word and
       about a quarter of its bits set, under a base with ``W`` of 243, 250
       and 255 (24 keys in lanes 0, 2 and 3, random ``H`` and ``S``) and
       ``BASE1`` 0x000dfed4 (``W`` 254, 40 keys in lane 1). The last merge
       has lanes 0 and 1 on 20 keys each, bitmaps and arrays of 16 entries
       in every word at random, with ``BASE0`` 0x0000fc66 (``W`` 252) and
       ``BASE1`` 0x00200bdb. Their ``H`` of 0 and 32 keep the two lanes'
       keys apart.
   * - ``rate_handover``
     - Lane 1 alone on 24 arrays of 4,096 distinct random offsets in words
       0 to 199, in three merges of contents that miss the rate (seeds 2400,
       2403 and 2412, nine of the seeds 2400 to 2423 do), and lane 3 with
       the offsets over all 256 words.
   * - ``rate_undecided``
     - Lanes 0 and 1, then all four lanes, on 32 keys, each lane sending an
       array of 16 entries in each of 32 consecutive words (17 beats).
   * - ``rate_long``
     - All four lanes on 24 keys, each an array of 16 entries in each of 80
       to 112 consecutive words at random (41 to 57 beats), and a merge
       with 112 words throughout.
   * - ``rate_windows``
     - Lane 0 alone on 24 arrays of 4,096 entries in words 0 to 199, in 50
       groups of a word of 78 or 79 random entries followed by three words
       of one entry each.

The figures are those before the RTL change, from ``make
bench-directed-top`` at 16 entries a cycle and ``make bench-entries32``,
each giving the largest interval and the mean:

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Run, merge
     - Case
     - 16 entries
     - 32 entries
   * - ``rate_shift`` 0
     - Lane 0, ``BASE0`` 0x0ab6f3cb (``W`` 243)
     - 257, mean 256.05
     - 257, mean 256.05
   * - ``rate_shift`` 1
     - Lane 2, ``BASE2`` 0x0b4cfa73 (``W`` 250)
     - 261, mean 256.23
     - 261, mean 256.23
   * - ``rate_shift`` 2
     - Lane 3, ``BASE3`` 0x0ef8ffb4 (``W`` 255)
     - 261, mean 258.73
     - 261, mean 258.73
   * - ``rate_shift`` 3
     - Lane 1, ``BASE1`` 0x000dfed4, 40 keys
     - 261, mean 258.13
     - 261, mean 258.13
   * - ``rate_shift`` 4
     - Lanes 0 and 1, ``W`` 252 in ``BASE0``
     - 261, mean 256.59
     - 261, mean 256.59
   * - ``rate_handover`` 0 to 2
     - Lane 1, words 0 to 199
     - 258, 257 and 258, means 256.10, 256.05 and 256.10
     - 256, mean 256.00
   * - ``rate_handover`` 3
     - Lane 3, all 256 words
     - 259, mean 257.05
     - 256, mean 256.00
   * - ``rate_undecided`` 0, 1
     - Two lanes, then four
     - 259, mean 259.00
     - 259, mean 259.00
   * - ``rate_long`` 0
     - Four lanes, 80 to 112 words
     - 380, mean 340.48
     - 377, mean 338.14
   * - ``rate_long`` 1
     - Four lanes, 112 words
     - 406, mean 406.00
     - 403, mean 403.00
   * - ``rate_windows`` 0
     - Lane 0, windows of four and five words
     - 300, mean 299.67
     - 256, mean 256.00

The causes below come from traces of the same shapes and were not traced
again on these case files. In ``rate_shift`` the switch to the next output
key waits until the head lane's whole load is written, which with ``W``
above 242 ends after the key's last slot. In ``rate_handover`` each load ends in the first cycles
of its key's head reads, and the owed-word rule holds those reads on
progress reports several cycles old. In ``rate_undecided`` the later lanes'
headers of a key arrive after the key has been chosen, so those lanes are
settled only after the switch and each key's first slot goes three cycles
late. In ``rate_long`` a lane's later beats enter only as its loader frees
room in the lane buffer, and the stream's order keeps the other lanes'
beats behind them. In ``rate_windows`` a gather step finishes at most three
words, so a window whose entries touch four or five words takes two steps.

Each run must fail before the RTL change and pass after it, and the changes
land one at a time, so the five runs are known misses in
``DIRECTED_KNOWN_RUNS`` of ``flow/bench/level.mk``. They are run after the
runs that must pass, and ``scripts/pending_gate.py`` reads their verdicts.
A row ``roatan_ism_bench_TEST`` of ``signoff/pending`` holds run ``TEST``
open only for header intervals above 256 cycles after bit-exact output. A
wrong output, a hang, a crash or a run with no verdict fails under no row,
and a known miss that passes fails on its unused row, so that it is moved
to ``DIRECTED_RATE_RUNS`` and its row taken out. ``make bench-entries32``
runs the same gate on ``ENTRIES32_KNOWN_RUNS``, which holds ``rate_shift``,
``rate_undecided`` and ``rate_long``. ``rate_handover`` and
``rate_windows`` pass at 32 entries a cycle and are runs that must pass
there. ``rate_shift`` needs 19,628 input and 19,672 output beats, so the
bench's stimulus memories now hold 32,768 beats each.

``make bench-directed-top`` (``NUM_CORES=3``) passes its 24 runs as before,
and the gate ends with these lines:

::

    OPEN  bench_rate_shift: BENCH FAIL container 24 of merge 0 follows its predecessor after 257 cycles, 44 header intervals in all above 256 cycles [...]
    OPEN  bench_rate_handover: BENCH FAIL container 4 of merge 0 follows its predecessor after 258 cycles, 17 header intervals in all above 256 cycles [...]
    OPEN  bench_rate_undecided: BENCH FAIL container 3 of merge 0 follows its predecessor after 259 cycles, 58 header intervals in all above 256 cycles [...]
    OPEN  bench_rate_long: BENCH FAIL container 3 of merge 0 follows its predecessor after 321 cycles, 42 header intervals in all above 256 cycles [...]
    OPEN  bench_rate_windows: BENCH FAIL container 3 of merge 0 follows its predecessor after 299 cycles, 21 header intervals in all above 256 cycles [...]
    5 findings, OPEN

``make bench-directed-lane`` gives the same verdicts and cycle counts
through the lane's probes. ``signoff run --only bench`` of the top passes
its 16 items with the larger memories (48 s).

``make bench-entries32`` passes its eleven runs, ``rate_handover`` (27,474
cycles) and ``rate_windows`` (6,878) included, and ends with ``3 findings,
OPEN`` on ``rate_shift``, ``rate_undecided`` (259 cycles) and ``rate_long``
(320 cycles).

``make bench-directed-bad`` holds three bad inputs of the gate, each on the
top's simulation: ``rate_long`` with its row taken out, ``rate_entries``
listed as a known miss with a row of its own, and ``rate_windows`` without
its last end header. Their commands, taken from ``make -n
bench-directed-bad``, gave:

::

    FAIL  bench_rate_long: BENCH FAIL container 3 of merge 0 follows its predecessor after 321 cycles, 42 header intervals in all above 256 cycles
    FAIL  nothing fails under the pending row roatan_ism_bench_rate_entries: remove the row
    FAIL  bench_rate_windows: BENCH FAIL watchdog at cycle 100001 in merge 0, 3099 of 3099 input beats and 2967 of 3097 output beats taken

``make bench-directed-top`` with ``rate_entries`` added to
``DIRECTED_KNOWN_RUNS`` and a row for it failed on the unused row in the
same way. A simulation that ends on a segmentation fault gave ``FAIL
bench_rate_undecided: no BENCH PASS line``, and a missing simulation
``FAIL bench_rate_undecided: no verdict``. The rest of ``make
bench-directed-bad`` was not run on these files.

Mutants of the current RTL
--------------------------

On the RTL with the lane buffer in SRAM, the loader's whole-window steps and
the sequencer's new switch rules, sign-off's function checks (``make
ci-bench-top ci-bench-lane``) passed, but the top caught only 28 of 30
general and 15 of 20 control mutants and the lane 26 of 30 and 19 of 20. Six
survivors were new. Each of them changes what the ports show, so four
sign-off runs were extended until each is caught. The stimulus and expected
output come from the reference model (``python3 model/gen_cases.py basic
overrun stalls encoder``), and only the extended merges changed in those
files.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Mutant
     - Effect
     - Stimulus
   * - top 1, ``rst | ~busy`` inverted in ``reports[1].waiting`` of the
       input stage
     - Lane 1 gives no last-word report during a merge, so the sequencer
       takes word 255 and holds a key's first head reads longer.
     - ``encoder`` merge 2, lane 1 alone from an idle start on eight arrays
       of 4,096 random entries in words 0 to 199 (the contents of
       ``rate_handover`` merge 0), every interval from container 2 held to
       256 cycles.
   * - top 95, bit 6 of ``reports[3].parsed`` inverted
     - The count flips bit 6 every cycle, so about half of lane 3's reports
       carry a count 64 beats off, and a late one leaves the reads without
       it.
     - ``encoder`` merge 3, the same contents on lane 3.
   * - top 93, lane 2's ``write_hold`` blind to pair 0's slot
     - A loader write to pair 0 goes ahead in a cycle in which a slot reads
       that pair, at the read's address.
     - ``overrun`` merge 1, a new first key of lane 2 with one entry in each
       of 200 words and 69 in each of the last 56. Its head reads start
       while the dense words still load, and a scratch probe of the RTL
       counted five writes held on pair 0.
   * - top 96, ``hit`` stuck at 1 in ``append`` of the encoder's list of
       buffer 1
     - Buffer 1's early word list takes the merged word in every cycle
       whose held nonzero flag is set, bubbles and buffer 0's writes
       included, until it holds five words.
     - ``stalls`` merge 1, lane 1 setting words 0 and 255 of each of the ten
       keys. A key of buffer 1 that waits for the encoder behind the long
       output stall then ends on a nonzero word, and the bubbles after it
       add words to its list.
   * - top 106, ``op_kind == KIND_RUN`` stuck at 1 in lane 1's
       ``segment_done``
     - An array's last window that lies in the open word pushes that word
       twice, while the room taken for its step counts one.
     - ``overrun`` merge 0, a fourth key of lane 1 with two entries in each
       of 167 words and three in the last. Every window fills the loader's
       queue, and the last window is one entry of the open word.
   * - lane 29, ``op_entries[16 * entry + 4 +: 4] == row`` stuck at 0 for
       row 8 and entry 13 in ``row_first``
     - Entry 13 of a window is dropped when its bits 7:4 are 8 and it
       closes the window's first word.
     - ``basic`` merge 3, a lane 0 key with fifteen entries in each of 64
       words, the last at offset 0x85, so that every alignment of the
       windows meets the case.

Each top mutant was first run on the new cases with sign-off's mutant
netlist and the changed testbench, built by the command of its mutant log
into a folder of its own, and lane 29 with sign-off's own lane build, whose
``basic`` task did not change. The same runs pass on a Verilator build of
the RTL, and sign-off then gave these lines in its mutant logs:

::

    1:   BENCH FAIL container 4 of merge 2 follows its predecessor after 257 cycles, 1 containers in all above the limit of 256 cycles
    95:  BENCH FAIL container 4 of merge 3 follows its predecessor after 257 cycles, 1 containers in all above the limit of 256 cycles
    93:  BENCH FAIL merge 1 output beat 7 (container 1) differs
    96:  BENCH FAIL merge 1 output beat 10 (container 5) differs
    106: BENCH FAIL merge 0 output beat 291 (container 3) differs
    29:  BENCH FAIL merge 3 output beat 161 (container 17) differs (lane)

The ``encoder`` run now holds four merges, and the testbench measures
merges 2 and 3 like the rate runs. Mutants 1 and 95 are caught by one
interval of 257 cycles each, so that test is thin, and a later change of the
sequencer's timing can hide them again.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``make ci-bench-top ci-bench-lane NUM_CORES=3``
     - Before
     - After
   * - Top, general mutants
     - 28 of 30
     - 29 of 30
   * - Top, control mutants
     - 15 of 20
     - 19 of 20
   * - Lane, general mutants
     - 26 of 30
     - 27 of 30
   * - Lane, control mutants
     - 19 of 20
     - 19 of 20

Bench and coverage pass at both levels (16 and 15 bench items, lines and
branches 100%), and the workload still prints 256.00 cycles per
container. No new survivor appeared. The six that remain are those of the
revisions before, with their reasons unchanged: the aligner's
``read_valid`` reset and the merge's ``track_clear`` reset at the top, and
the buffer's ``header[0]``, ``in_header_q``, ``slot_first`` in ``passed``
and the pair state's ``read_out`` when freed in the lane.

``make bench-directed-top`` and ``make bench-directed-lane``
(``NUM_CORES=3``) pass the changed runs ``basic``, ``overrun`` and
``encoder`` through the probes. Each fails three runs on its probes' check
of the switch (``early_switch``, ``rate_shift`` and ``stalls``, the last in
its merge 0, which did not change), and stops before its known misses:

::

    BENCH-DIRECTED FAIL top test=stalls,seed=4: BENCH FAIL probe roatan_ism_tb.dut.u_sequencer.u_probe.miss: switch from key 10 while lane 3 still loads its head pair (252 words final) at cycle 4025
    BENCH-DIRECTED FAIL lane test=stalls,seed=4: BENCH FAIL probe roatan_ism_tb.dut.u_lane3.u_probe.miss: first slot of key 11 before pair 0 is done with key 10 at cycle 4028

Neither the probes, the RTL nor the cases of these three runs up to that
cycle changed, so the failures do not come from the new stimulus. The
probes' checks and the sequencer's switch rule disagree, and that was left
as it is. The changed merge 1 of ``stalls`` was therefore not run through
the probes.
