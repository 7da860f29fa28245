Sablefish-SMP verification plan
===============================

We check ``sablefish`` at its ports against the reference model in
``model/sablefish_model.py``. The model implements the number formats of
the specification and the configuration rules of the interface specification, and
``model/gen_cases.py`` uses it to write one set of case files for every
testbench run into ``tests/cases/``. The testbench drives the ports from a
case, compares every token on the ``tok`` port with the expected index and
checks the port rules of the interface specification with assertions. The bench reads
its cases with ``$readmemh`` only and writes no files.

Stimulus generator
------------------

The model and the testbench share one generator. It supplies the full-size
workload, which is too large for files, and every token record and extra-row
event whose source is ``prng``. All arithmetic is on 64 bits, modulo
2\ :sup:`64`, with logical shifts.

* A stream is started with ``init(seed32, stream)``: the state is
  ``((seed32 << 8) | stream) * 0x9E3779B97F4A7C15``, and 1 when that is 0.
* ``next`` updates the state by ``s ^= s << 13``, ``s ^= s >> 7``,
  ``s ^= s << 17`` and returns it.

There are four streams: 1 for logit beats, 2 for factor beats, 3 for hidden
vectors and 4 for extra-row beats. A stream runs on across the tokens of a
case, so token 1 continues where token 0 stopped. A case starts the streams
again only where its token record says so (see Token records).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Beat
     - Contents
   * - Logit
     - x = next(logit). Lane i takes raw16 = (x >> 16i) AND 0xFFFF. In the
       ``shaped`` mode the BF16 value is (raw16 AND 0x8000) OR
       ((118 + ((raw16 >> 7) AND 15)) << 7) OR (raw16 AND 0x7F), and in the
       ``wide`` mode the same with 121 in place of 118. In the ``raw`` mode
       it is raw16 itself, so zero, subnormal, infinity and NaN encodings all
       occur.
   * - Factor beat b of a token
     - Rows r = 0 to 3 are four successive next(factor) values, row r on
       ``wr_data[64r+63:64r]``. When b mod 8 = 0 one more value y = next(factor)
       gives ``wr_scale`` = 116 + (y AND 7), or 120 + (y AND 3) in the
       ``wide`` mode. On the other beats ``wr_scale`` is driven as 0, which
       the design ignores.
   * - Hidden vector
     - x = next(hvec) is ``hvec_data`` and y = next(hvec) gives
       ``hvec_scale`` = 116 + (y AND 7), or 120 + (y AND 3) in the ``wide``
       mode.
   * - Extra-row beat, word address a
     - Rows r = 0 to 3 are four successive next(extra) values. When a mod 8 = 0
       one more value y = next(extra) gives ``wr_scale`` = 116 + (y AND 7).
       Unless a case places them otherwise, the beats are written before the
       first token in ascending a, from 0 to E/4 - 1.

The workload uses seed 1 and the ``wide`` mode, with V = 131,072,
E = 1,024, top_k = K (``SORT_DEPTH``), ``TEMP`` = 0x1715 and ``SEED`` = 1, so
the first token loads the seed. It runs 2 tokens, with the extra rows written
first and no back-pressure: every source offers a beat in every cycle in which
it can, and ``tok_ready`` is 1. The bench prints
``FIGURE cycles_per_token N``, where N is the number of cycles from the
``tok_valid`` and ``tok_ready`` transfer of token 0 to that of token 1.

The ``wide`` mode is there so that the workload's keys use most of the key
range and its power activity reaches the upper key bits. Its logits lie
between 2\ :sup:`-6` and just under 1,024 units in magnitude, and its shift
sh runs from -2 to 4, so a correction stays below 512 units and no key can
reach the clamp at 2,048 units. The extra rows keep the scales of the other
modes, whose corrections also stay below 512 units.
``python3 model/gen_cases.py`` fails when a workload key saturates or when
two of a token's first K + 1 ranks have equal keys, and prints the key range
of each token. At K = 96 it gives the figures below, and ``tb/run_bench.sh``
on the RTL measures the cycles per token.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Workload figure
     - Token 0
     - Token 1
   * - Key range (units)
     - -1,090.1 to 1,069.0
     - -1,084.1 to 1,071.1
   * - Saturated keys
     - 0
     - 0
   * - Equal keys among ranks 0 to K
     - 0
     - 0
   * - Expected token
     - 47,738
     - 81,590
   * - ``FIGURE cycles_per_token``
     - \-
     - 33,189

Case files
----------

A case ``NAME`` is a set of hex files in ``tests/cases/``, named after the
testbench run (``+test=NAME``). Every file holds hex words for ``$readmemh``,
one record to a line, and begins with a ``//`` comment line that names
``model/gen_cases.py`` as its generator. A line may end in a ``//`` comment.
The bench sizes its arrays from the header and loads only the files that the
header calls for. The explicit files hold every beat of every explicit
record, lost tokens included, in record order. The data of an explicit record
therefore starts after the beats of the explicit records before it.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - File
     - Word
     - Contents
   * - ``NAME.cfg.hex``
     - 32 bits
     - Header of 16 words, then one token record of 32 words per token
   * - ``NAME.extra.hex``
     - 32 bits
     - Extra-row events, 4 words each (present when the header counts any)
   * - ``NAME.expect.hex``
     - 32 bits
     - Expected result, 2 words per token record
   * - ``NAME.logit.hex``
     - 64 bits
     - Every logit beat of the explicit records, in stream order
   * - ``NAME.factor.hex``
     - 264 bits
     - Every factor beat of the explicit records, ``{wr_scale, wr_data}``
   * - ``NAME.hvec.hex``
     - 72 bits
     - One hidden vector per explicit record, ``{hvec_scale, hvec_data}``
   * - ``NAME.xdata.hex``
     - 264 bits
     - One extra-row beat per explicit event, ``{wr_scale, wr_data}``

In the ``.factor`` and ``.xdata`` files a beat that opens no group carries a
nonzero ``wr_scale``, which the design must ignore.

Header
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - Word
     - Name
     - Meaning
   * - 0
     - format
     - 0x53460001. The bench fails on any other value
   * - 1
     - K
     - ``SORT_DEPTH`` that the expected results were made for. The bench reads
       ``ID`` first and fails when ``ID[7:0]`` differs
   * - 2
     - tokens
     - Number of token records N
   * - 3
     - explicit records
     - Number of token records with explicit data. When not 0 the bench loads
       the ``.logit``, ``.factor`` and ``.hvec`` files
   * - 4
     - extra events
     - Number of extra-row events
   * - 5
     - pacing seed
     - Seed of the idle-cycle draws (below)
   * - 6
     - gaps
     - Idle probability in 1/256 for ``logit_valid`` ``[7:0]``,
       ``hvec_valid`` ``[15:8]``, ``wr_valid`` ``[23:16]`` and ``tok_ready``
       ``[31:24]``. 0 means never idle
   * - 7
     - cycle limit
     - When not 0, the bench prints ``FIGURE cycles_per_token N`` and fails
       when N exceeds it
   * - 8
     - timeout
     - Run length limit in ``clk`` cycles. Reaching it fails the run
   * - 9
     - APB checks
     - 1: run the register access checks (below) before record 0
   * - 10
     - explicit events
     - Number of extra-row events with explicit data. When not 0 the bench
       loads the ``.xdata`` file
   * - 11 to 15
     - \-
     - 0

The register access checks write 0xFFFFFFFF to ``VOCAB``, ``EXTRA``,
``TEMP``, ``TOPK`` and ``SEED`` and read back 0x3FFFC, 0x7FC, 0xFFFF, 0x7F and
0xFFFFFFFF. ``ID`` must read 0x534601KK and ``CTRL`` 0. A write to ``ID``, to
``STATUS`` or to offset 0x024, and a read of 0x024, return ``pslverr`` = 1, and
the read returns ``prdata`` = 0. Record 0 of such a case writes all five
registers again.

The idle draws do not change any expected result. Each paced port has its own
stream of the shared generator, ``init(pacing seed, 5)`` for logit,
6 for hvec, 7 for the write port and 8 for ``tok_ready``. In every cycle the
port draws d = next() AND 0xFF and stays idle (valid or ready 0) when
d < gap. A beat that is not accepted is offered again unchanged.

Token records
~~~~~~~~~~~~~

Record t starts at word 16 + 32t. Token records are in stream order: the
n-th record gives the n-th group of logit beats, factor beats and the n-th
hidden vector that the bench offers.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Word
     - Name
     - Meaning
   * - 0
     - reinit
     - 1: every ``prng`` stream is started again here with
       ``init(seed, stream)``. Always 1 in record 0 and in the record after a
       core reset
   * - 1
     - seed
     - Stream seed for reinit
   * - 2
     - source
     - 0: ``prng`` in the ``shaped`` mode, 1: ``prng`` in the ``raw`` mode,
       2: explicit, 3: ``prng`` in the ``wide`` mode. A ``prng`` record draws
       from the streams, an explicit one leaves them untouched
   * - 3
     - beats
     - V/4 of the configuration that the token uses, after clamping. The bench
       offers exactly this many logit and factor beats for the token
   * - 4
     - extra words
     - E/4 of that configuration, for messages only
   * - 5
     - APB timing
     - 0: none, 1: before, 2: inside, 3: boundary (below)
   * - 6
     - writes
     - Registers to write, in this order: ``[0]`` ``VOCAB``, ``[1]``
       ``EXTRA``, ``[2]`` ``TEMP``, ``[3]`` ``TOPK``, ``[4]`` ``SEED``; then
       ``[8]`` writes 1 to ``CTRL``
   * - 7 to 11
     - values
     - ``pwdata`` for ``VOCAB``, ``EXTRA``, ``TEMP``, ``TOPK`` and ``SEED``
   * - 12
     - delay
     - Boundary timing only: cycles of ``clk`` from the ``CTRL`` write's
       completion to the first offer of the token's first factor beat
   * - 13
     - pending probe
     - ``[16]`` set: right after the ``CTRL`` write, write ``TEMP`` =
       ``[15:0]``, expect ``pslverr`` = 1 and read back the old value
   * - 14
     - reset
     - 0: none, 1: ``rst_n``, 2: ``presetn``, 3: both
   * - 15
     - reset beat
     - The pin falls in the first cycle in which every earlier token has been
       transferred on ``tok`` and at least this many factor beats of this
       token have been accepted
   * - 16
     - reset length
     - Cycles of the domain's own clock for which each pin is held low
   * - 17
     - hold beat
     - ``tok_ready`` is held 0 from the acceptance of this logit beat of the
       token (index within the token); 0xFFFFFFFF: no hold
   * - 18
     - hold length
     - Length of that hold in ``clk`` cycles
   * - 19 to 31
     - \-
     - 0

The APB timing places the record's register writes against the streams.
Every register write is read back, and the bench expects ``pslverr`` = 0 on
it. After a ``CTRL`` write the bench polls ``STATUS`` until PENDING is 0, and
it never offers the first factor beat of a token while such a sequence is
running.

* Before: the sequence starts once every factor beat of the earlier records
  has been accepted, and the token's first factor beat waits for its end. The
  token uses the new configuration.
* Inside: the sequence starts once the token's first factor beat has been
  accepted, and the token's hidden vector is held back until it has ended.
  The new configuration therefore reaches the core after the writer's token
  start and before the sequencer's, and it must apply from the next token on.
* Boundary: as before, but the token's first factor beat is offered ``delay``
  cycles after the ``CTRL`` write completes, without waiting for PENDING. The
  copy may land on either side of the token start, and the expected file gives
  both outcomes. Such a record changes only ``TEMP`` and ``TOPK``, so that
  the beat counts and the generator do not depend on the outcome.

A reset record drives the pins at the reset beat while every source keeps
offering. After ``rst_n``, the token of the record and any later beats already
accepted are lost, and every driver starts again at the next record, the APB
driver included. After ``presetn``, alone or with ``rst_n``, the APB driver
offers a ``STATUS`` read while the pin is still low. The read must complete in
the first open cycle and return PENDING = 1. The driver then polls ``STATUS``
until PENDING is 0, reads the five configuration registers and checks their
reset values. After ``presetn`` alone no token is lost, and the first factor
beat of the next record waits for these reads.

Extra-row events
~~~~~~~~~~~~~~~~

Each event is four words: the record t, the factor beat count b (0 to
beats - 1), the word address a and the source (0: stream 4 of the generator,
1: the next word of ``.xdata``). The write driver offers the event's
beat, with ``wr_extra`` = 1 and ``wr_addr`` = a, after exactly b factor beats
of record t have been accepted and before the next factor beat. Events at one
place go in file order. The beat applies from token t on, because t tokens
have all their factor beats accepted when it is offered. Stream 4 runs on
across the ``prng`` events in file order and restarts with the other streams
at a reinit.

Expected results
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Word
     - Meaning
   * - 0
     - ``[24]`` the token is emitted, ``[17:0]`` its index. ``[24]`` = 0 for
       a token lost to a core reset
   * - 1
     - ``[24]`` an alternative exists (boundary timing), ``[17:0]`` the
       alternative index

The comment at the end of each line gives the configuration that the token
uses, for messages.

The bench matches emitted tokens to the records with ``[24]`` = 1 in order
and fails on a wrong index, a missing token or an extra one. At the end it
reads ``STATUS`` after 20 ``pclk`` cycles and checks that TOKENS equals the
number of tokens emitted since the last core reset.

Checks in every run
-------------------

* ``logit_ready``, ``hvec_ready``, ``wr_ready`` and ``tok_valid`` have no
  combinational path from an input (checked by the assertion that they change
  only at clock edges), and ``tok_valid`` and ``tok_data`` hold until the
  transfer. ``tok_data[31:18]`` is 0.
* From the third rising ``clk`` edge after ``rst_n`` falls until the core
  reopens, the three readies and ``tok_valid`` are 0. ``pready`` is 0 from the
  third ``pclk`` edge after ``presetn`` falls.
* No ready, ``tok_valid`` or ``pready`` is 1 before the fifth rising edge of
  its clock after its pin rises. Every source offers a beat in every cycle
  around the release, so a beat taken early shows as a wrong token. An APB
  access held across the ``presetn`` release sees ``pready`` first 1 after
  exactly the fifth ``pclk`` edge, so it completes at the sixth.
* While ``tok_ready`` is held 0, the logit beats accepted after ``tok_valid``
  rose never exceed the beats of the next two records.
* ``scan_out`` is 0.

The status copy check is a project check of its own rather than part of the
bench, because it reaches inside the design. ``tests/crossing/status_copy_check.sv``
is a checker that ``bind`` places in ``sf_apb``, and
``tests/crossing/run_status_check.sh`` (run by CI) builds the bench on the RTL
with it and runs the five reset runs. The core's status copy
(``status_core_ready`` and ``status_tokens`` in ``u_config``) may change only
while both stages of ``u_apb.u_status_req_sync`` and ``status_ack`` are 0, as
the specification requires (Clocks and resets). The checker stops the run with
``$error`` otherwise and prints the number of changes it saw, and the script
fails a run without that line or with no change seen. The gate-level netlists
have no ``sf_apb``, so the check runs on the RTL only.

Runs
----

There are ten cases. ``reset_core`` and ``reset_both`` run a second time at
the minimum reset length of 8 cycles and another pacing seed, which makes
twelve runs. Together they must take less than 40 s on the RTL in Verilator.
The bench check of ``signoff run signoff/sablefish.toml --only
bench,coverage,mutants`` measured 18.3 s (``rtl_simulation_s``), most of it in
the sweeps of the five reset runs. ``tb/run_bench.sh`` gave 1.6 to 3.4 s for
each reset run and 0.9 s for the two full-size tokens of ``workload``. The
token counts below are those of K = 96.

``+reset_cycles=N`` overrides the reset length of every record. Before its
case starts, each of the three reset runs also sweeps a reset of its own kind,
at the minimum length, through every ``clk`` cycle of an APPLY transfer (92
steps), and then through the status handshake (below). Each step has a probe
token whose index the bench computes itself from the sampler arithmetic of
the specification, so the sweeps need no case file.

The status handshake carries CORE_READY and TOKENS from the core to the
register file. In each step of the status sweep the bench holds the probe
token on ``tok`` until both handshakes are idle and takes it in a chosen
cycle. The token count changes, so the core raises its status request one
cycle later. The reset pins fall a set number of cycles after the transfer,
each held for 8 cycles of its own clock. Each of the four crossings of the
handshake takes at most three cycles of the receiving clock, which bounds the
handshake at 2 + 2 (30 + 3) = 68 cycles from the transfer. With the 12 cycles
of margin of the APPLY sweep, the pins fall up to 79 cycles after the
transfer.

A reset acts on the edges of its own clock, so we sweep the two clocks in
separate passes. In the ``clk`` pass the transfer keeps its phase to ``pclk``
and the pins move by one ``clk`` cycle a step, so the core leaves assert in
every ``clk`` cycle of the handshake. In the ``pclk`` pass the pins keep their
phase to ``pclk`` and the transfer moves, which does the same for the
``presetn`` leaves. These assert four ``pclk`` cycles after the pin, so a lone
``presetn`` also falls up to 42 cycles before the transfer. With both resets,
both pins fall in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 22 40 16

   * - Run
     - Reset
     - Passes, pin fall after the transfer
     - Steps
   * - ``reset_core`` (both runs)
     - ``rst_n``
     - ``clk``, 0 to 79 cycles
     - 80
   * - ``reset_apb``
     - ``presetn``
     - ``pclk``, -42 to 79 cycles
     - 122
   * - ``reset_both`` (both runs)
     - both
     - ``clk`` and ``pclk``, 0 to 79 cycles each
     - 160

Each step checks the following.

* Before the transfer, ``STATUS`` reads PENDING = 0, CORE_READY = 1 and
  TOKENS equal to the tokens taken since the last core reset, so the previous
  step's reset left the handshake working.
* The probe token has the expected index.
* The port rules of every run hold (below). The next probe token's logit,
  vector and extra-row beats are offered from the pin fall on, so each core
  port has a beat waiting across the ``rst_n`` release. After ``presetn`` the
  ``STATUS`` read across the release completes in the first open cycle with
  PENDING = 1.
* After ``presetn`` alone, the first ``STATUS`` read with PENDING = 0 shows
  CORE_READY = 1 and TOKENS including the token just taken, because the core
  kept its count.
* After ``presetn`` the five configuration registers read their reset
  values, and after ``rst_n`` alone they read as written.
* 20 ``pclk`` cycles after the recovery, ``STATUS`` reads PENDING = 0,
  CORE_READY = 1 and TOKENS, which is 0 after ``rst_n``.

A token without a reset closes the sweep, and ``STATUS`` must count it 20
``pclk`` cycles later. The configuration of each step is written after the
reset of the step before, and the factor beats wait for it.

The sweep has two limits. When ``rst_n`` is among the pins, they cannot fall
before the transfer, because the core would close ``tok`` first, so the core
leaves assert from the third cycle of the request on. The cycle in which the
core has seen the acknowledge while its request is still high always ends
within 3 ns of a ``pclk`` edge, so no ``presetn`` leaf asserts in it.

We measured the reach of the sweep on the RTL at K = 96, with the five reset
runs and monitors on the handshake signals added to a copy of the bench. A
handshake without a reset took 52 to 61 cycles from the request. The core
leaves asserted in each of the 80 cycles from 3 to 82 after the request. The
``presetn`` leaves asserted in each of the 122 cycles from 9 before to 112
after it in ``reset_apb``, and in each of the 80 cycles from 35 to 114 after it
in the ``pclk`` pass of ``reset_both``.

The same monitors showed a hazard in the RTL of commit f9ff092. When
``rst_n`` drops the status request before the register file has captured it,
the register file still sees the request through its synchronizer. The core's
first send after the release then reloaded the status holding registers
between 0.8 and 10 ns before the ``pclk`` edge that captured them, although
the qualified crossing assumes that they are stable while the register file
sees the request. The simulation captures either the old or the new copy, and
no token or ``STATUS`` check fails on it. In silicon the first capture could
mix bits of the two copies. The core now sends no status for 63 cycles after
its reset. We built the present bench against that commit's RTL, whose only
difference is ``sf_config.sv``, and the status copy check failed four runs in
their APPLY sweep (``STATUS_CHECK_RTL`` names the RTL files to use):

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Run
     - Time
     - Copy written while
   * - ``reset_core``, both runs
     - 2,065.5 ns
     - stage 1 is 1
   * - ``reset_both``, both runs
     - 459.5 ns
     - stage 2 is 1

``reset_apb`` passed. On the present RTL all five runs pass, and the check
sees 221 changes of the copy in ``reset_apb``, 418 in each ``reset_core`` run
and 557 in each ``reset_both`` run.

``reset_core`` then runs a resend race of 33 steps. Each step pulses
``rst_n`` for 8 cycles while the bench writes ``TOPK`` back to back with a new
value each time, so the transfer that answers the core's request starts in
the access phase of a write that still completes with ``pslverr`` = 0. The
bench takes that transfer to copy the registers as they were before this
write, a point that the interface specification does not spell out: the first refused
write marks the transfer, and the accepted write just before it is not in the
copy. A second pulse of 40 cycles falls 4 to 36 cycles after the first rises,
so in some steps the core is in reset while the request is up and captures
the copy only after it. The copy must be the same either way. Each step ends
with a probe token whose keys all tie and whose draw is 0xFFFFFFFF, so its
index is top_k - 1. The run fails when no step starts the transfer inside the
second pulse, and the ``reset_core`` run at K = 96 reports 21 of 33.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Run
     - Findings
     - What it covers
   * - ``workload``
     - S6
     - The shared workload above, two full-size tokens from the generator in
       the ``wide`` mode. The
       throughput budget with the ping-pong hand-over is checked as
       ``FIGURE cycles_per_token`` at most 33,500. ``VOCAB`` is written as
       0x3FFFC, so the clamp of V to 131,072 is on this path too
   * - ``backpressure``
     - \-
     - Eight tokens from the generator at V from 1,024 to 2,048 and E = 256,
       one of them in the ``raw`` mode. Every source and ``tok_ready`` have
       idle cycles, and one ``tok_ready`` hold lasts 8,000 cycles
   * - ``ascending``
     - R1, R2
     - Token 0 has keys rising strictly with the entry index, base and extra
       rows, so every key passes the filter and the FIFOs run full. Token 1
       has every key below token 0's K-th key, so a filter left at the old
       threshold would pass none of them. Token 2 repeats token 0 at c = 0
   * - ``stalls``
     - R1
     - Rising keys at V = 2,048 and E = 1,024 keep the FIFOs full through the
       base beats, the half hand-over and the extra phase. ``tok_ready`` holds
       of 2,500 cycles start at logit beats 100, 256 and 511, and the logit
       and write ports have idle cycles
   * - ``config``
     - R4, S2, S5
     - V, E, ``TEMP``, ``TOPK`` and ``SEED`` change on most tokens. One
       configuration lands inside the window between the writer's token start
       and the sequencer's, one at a token boundary, and one changes
       ``TEMP`` alone, which must not restart the generator. Register access
       checks: ``ID``, reserved bits, ``pslverr`` on ``ID``, ``STATUS`` and
       unknown offsets, and on a write while PENDING
   * - ``limits``
     - \-
     - V = 4 (``VOCAB`` written 0 and 4), E = 0 and 1,024 (``EXTRA`` above the
       limit), ``TOPK`` 0, 1, K and above K, c = 0, 1 and 0xFFFF, zero,
       subnormal, infinity and NaN logits, scale bytes 0, 254 and 255 on the
       vector, factor and extra rows, saturated keys with ties broken by
       index, the saturating add at both ends, and rounding ties in the BF16
       conversion and the correction, each set so that the greedy token shows
       the rounding. Eight tokens then load seeds chosen for their draw:
       u exactly on a running sum (the first sum above u wins, not one equal
       to it), weights at p = 15 and p = 16, the widest key distance, and
       draws that tell every table entry T[0] to T[63] from its neighbour
       values. The last three reach the scale banks and the far end of the
       sample buffer. A greedy token of V = 2,048 has the scale byte 0x5F in
       every group of both factor halves, which gives no correction, and one
       row with D = 100 in each group, which a scale bit 5 or 7 read as 1
       would lift above the greatest logit. A token of tied keys draws rank
       77 (at K = 96). A token with key 99 at rank 64, between keys 100 and
       90, draws just below the running sum of that rank at c = 0xFFFF, where
       key bit 1 of rank 64 moves the token
   * - ``extra_order``
     - R5
     - Extra-row beats between factor beats, before a token, after the last
       but one factor beat, and twice to one address. Most events give a new
       greatest key, and tokens 0 to 3 are greedy, so the token from which the
       beat applies shows in the result. Tokens 4 and 5 fill factor halves 0
       and 1, load new seeds and are sampled. Each takes a beat to word 0
       between its factor beats, which must leave the token's configuration
       alone
   * - ``reset_core``
     - R3, S3, S4
     - ``rst_n`` in mid-traffic during a generated token of V = 4,096. The
       ports close in time, the lost token is not emitted, the extra rows
       score 0 until rewritten, and the acknowledged configuration returns
       with its seed loaded. Registers written without APPLY before the reset
       are part of the resend. The first beat offered after the reset goes to
       word 41, which opens no group, with a scale byte of 133 that must be
       ignored, so group 5 still scores 0. Its sweep ends with the resend
       race described above
   * - ``reset_apb``
     - R3, S4
     - ``presetn`` in mid-token. The running token finishes with its own
       configuration, the reset values are transferred with the seed-load
       flag, and a copy written after PENDING falls replaces them before the
       next token, with the flags ORed
   * - ``reset_both``
     - R3, S3
     - Both resets in mid-traffic. The next token runs at the register reset
       values (V = 131,072, E = 0, c = 0x1715, top_k = K, seed 0), then a
       written configuration follows with the extra rows unopened

R6 and S1 concern the floorplan and have no testbench run.

No token is built to show a scale bank bit stuck at 0 in factor groups 8 to
31, or a single key or index bit of the sample buffer at ranks other than 64
and 77. Whether a run shows such a fault has not been measured.

Mutants
-------

The sign-off draws 30 mutants over all modules and 20 more in control logic.
``signoff run signoff/sablefish.toml --only bench,coverage,mutants`` on the
runs above caught 30 of 30 and 19 of 20, with 99.75% of lines and 99.71% of
branches covered. The survivor, mutant 90, inverts ``draw_done`` as the
condition under which ``u_sampler`` clears ``found_q`` in its DRAW phase. WEIGH
clears ``draw_step_q`` and DRAW ends when its bit 3 is set, so DRAW lasts nine
cycles, and the mutant clears ``found_q`` in the first eight of them instead
of the last. Outside an assertion, ``found_q`` is read only in PICK, which it
enters as 0 either way, so the mutant changes no output.

Model and cases
---------------

``python3 -m unittest tests/test_model.py`` runs the model's self-test, which
holds hand-worked values for every number format and configuration rule and
compares ``tests/cases/`` with a fresh run of the generator. After
``SORT_DEPTH`` changes, ``python3 model/gen_cases.py --sort-depth K`` writes
the cases again.

The generator also checks each case against the fault that it is meant to
find. It fails when a case gives the same tokens under the wrong rule, which
it does for these rules:

* every transfer loads the seed (``config``);
* the token inside the window takes the new ``TEMP`` and ``TOPK``
  (``config``);
* a second copy replaces the seed-load flag instead of ORing it
  (``reset_apb``);
* a core reset keeps the extra-row groups open (``reset_core``,
  ``reset_both``);
* an extra-row beat applies one token late (``extra_order``);
* the first beat offered after a core reset opens its extra-row group with
  its scale byte (``reset_core``);
* an extra-row beat to word 0 between the factor beats of a token's first
  half drops the token's seed load (``extra_order``, checked for each such
  token on its own).

Tokens can also name faults of their own, and the generator fails when the
token comes out the same under one of them: a scale bit 5 or 7 read as 1 in
any group of the V = 2,048 token, index bit 10 set at the drawn rank and key
bit 1 cleared at rank 64 (``limits``).

It also checks that the rising tokens of ``ascending`` and ``stalls`` rise
strictly, that token 1 of ``ascending`` stays below token 0's K-th key, that
the two outcomes of a boundary record differ, and that no workload key
saturates and no two of a workload token's first K + 1 ranks have equal keys.

Release 1.1
-----------

Release 1.1 adds ``STATUS[2]`` SATURATED and reads 0x02 in ``ID[15:8]``. Its
model, generator, self-test, testbench and status copy check are patches in
``eco/eco1/`` (``model.patch``, ``tb.patch``, ``checks.patch``), which
``eco/eco1/apply.sh`` applies to a copy of the release 1.0 files in
``build/eco1/src`` together with the RTL patch. The copy's generator writes
its cases. The release 1.0 files above are unchanged and still hold for
release 1.0.

Flag in the model
~~~~~~~~~~~~~~~~~

The model sets the flag of each token from its survivors e\ :sub:`0` to
e\ :sub:`n-1`, the ranked entries cut at top_k, at every temperature. It keeps
the flag of the last token for STATUS, clears it on a core reset, and reads
the revision in ``ID``. ``Sablefish(K, revision=1)`` gives release 1.0, with
no flag in STATUS and revision 0x01.

``tests/test_model.py`` adds hand-worked tests: the survivor cut with fewer
entries than top_k, each directed kind below at c = 0x1715 and at c = 0, the
exact sums at both bounds, the flag of the last token through ``presetn``
and a core reset, and the ID of both releases.

Case format changes
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Field
     - Meaning in release 1.1
   * - Header word 11
     - 1: the APB driver reads ``STATUS`` whenever it is idle, and starts no
       register sequence within 150 ``clk`` cycles of a token transfer. Set
       in every case except ``workload`` and ``config``
   * - Record word 19
     - 1: ``tok_ready`` is held 0 for the hold length from the transfer of
       the token before this record's token, instead of from a logit beat
   * - Expected words 0 and 1, bit 25
     - SATURATED of the token and of the alternative
   * - Register access checks
     - ``ID`` reads 0x534602KK

Checks of every run
~~~~~~~~~~~~~~~~~~~

The bench keeps the flag of every token taken since the last core reset,
indexed by TOKENS, with entry 0 for the copy before the first token. Every
``STATUS`` read must have ``[15:3]`` at 0 and a TOKENS and SATURATED pair that
is the pair of one token. The register file keeps its copy through a core
reset until the core sends again, so the pairs from before the last core
reset are also accepted while ``rst_n`` is low and for 200 ``clk`` cycles
after it rises. The core sends its first copy 63 cycles after its reset and
the register file captures it within about 40 more. Every ``STATUS`` value
that the bench compares whole (sweeps, end of run) includes SATURATED.

Directed tokens
~~~~~~~~~~~~~~~

The directed tokens are placed at the end of ``limits``, each between two
calm tokens. A calm token has logits under 128 units and a zero hidden
vector, so no key, base or extra, reaches a bound, and its flag is 0. Every
token from record 25 on is held on ``tok`` for 600 cycles from the transfer of
the token before it, except the calm token after the second token of each
kind, which follows at once. While a token waits, the next one is scored and
sampled and the one after it scored, and the driver reads ``STATUS`` about
every 20 cycles. The first token of each kind thus keeps its copy in the
register file while the next token is already on the port. After the second,
the calm token is transferred two cycles later and the two copies cross one
after the other.

The generator fails when a directed token's flag differs from the flag it is
built for, and when one of the wrong rules named for it gives the same flag.
Tokens are those of K = 96. The exact sums are 255 x 2\ :sup:`15` + 32,767 =
2\ :sup:`23` - 1 (D = 32,767 at sh = 0) and -255 x 2\ :sup:`15` -
2\ :sup:`15` = -2\ :sup:`23` (D = -1 at sh = 15), with no clamp.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 18 8 16

   * - Token
     - Kind
     - TEMP
     - V, E, top_k
     - Flag
     - Wrong rules that must differ
   * - 26
     - Upper bound: +inf at entry 6 (e\ :sub:`0`)
     - 0x1715
     - 16, 0, K
     - 1
     - lower bound alone
   * - 28
     - Upper bound: 8,192.0 clamped at entry 11
     - 0
     - 16, 0, K
     - 1
     - lower bound alone, no flag at c = 0
   * - 30
     - Lower bound: -inf at rank 3 of 4 entries, n = 4 < top_k
     - 0x1715
     - 4, 0, K
     - 1
     - upper bound alone, last survivor left out
   * - 32
     - Lower bound: NaN at rank 3 of 4 entries
     - 0
     - 4, 0, K
     - 1
     - the same, no flag at c = 0
   * - 34
     - Exact 2\ :sup:`23` - 1 at entry 4
     - 0x1715
     - 16, 0, K
     - 1
     - clamp or infinity only, lower bound alone
   * - 36
     - Exact 2\ :sup:`23` - 1 at entry 13
     - 0
     - 16, 0, K
     - 1
     - the same, no flag at c = 0
   * - 38
     - Exact -2\ :sup:`23` at entry 9, last survivor
     - 0x1715
     - 16, 0, K
     - 1
     - clamp or infinity only, upper bound alone
   * - 40
     - Exact -2\ :sup:`23` at entry 2, last survivor
     - 0
     - 16, 0, K
     - 1
     - the same, no flag at c = 0
   * - 42
     - +inf with correction -5 as e\ :sub:`0`, -inf with +5 as the last
       survivor
     - 0x1715
     - 16, 0, K
     - 0
     - converted logit instead of the key
   * - 44
     - +inf with -1 as e\ :sub:`0`, NaN with +1 as the last survivor
     - 0
     - 16, 0, K
     - 0
     - the same
   * - 46
     - NaN keys at ranks K - 8 to 127 only, beyond top_k: 8 in the sorter,
       the rest dropped by the filter
     - 0x1715
     - 128, 0, 8
     - 0
     - every entry of V + E, every entry the sorter holds
   * - 48
     - The same with other positions
     - 0
     - 128, 0, 3
     - 0
     - the same
   * - 50
     - Extra row 2 at 2\ :sup:`23` - 1 (D = 1 at sh = 24, clamped), e\ :sub:`0`
     - 0x1715
     - 16, 8, K
     - 1
     - extra rows left out, lower bound alone
   * - 52
     - Extra row 6 at -2\ :sup:`23` (D = -1 at sh = 24, clamped), last survivor
     - 0
     - 16, 8, K
     - 1
     - extra rows left out, upper bound alone, no flag at c = 0

The calm tokens are 25, 27 and so on to 53. The extra rows of tokens 50 to 53
are two beats to words 0 and 1 before token 50, which open group 0 with a
scale of 145. Earlier tokens of ``limits`` and token 5 of ``backpressure``
(``raw`` mode) also have a flag of 1 from their infinities, and the watch
checks them too.

Reset checks
~~~~~~~~~~~~

* The status sweep puts +inf among the probe's entries in steps 1, 9, 17
  and so on, and -inf with TOPK 127 (all 64 entries survive) in steps 5, 13,
  21 and so on. The reset of such a step meets a copy with SATURATED 1, and
  every compared ``STATUS`` value of the sweep includes the flag. After
  ``presetn`` alone the flag must return with TOKENS once PENDING falls.
* After the sweep each reset run takes a probe token with +inf at c = 0 and
  reads ``STATUS`` with SATURATED 1. ``reset_core`` then holds ``rst_n`` low
  for 200 cycles and reads ``STATUS`` until it changes. Every read until then
  must show the old TOKENS, SATURATED and CORE_READY (PENDING is not
  compared), at least one of them during the reset, and the first new copy
  must have TOKENS 0 and SATURATED 0. No token can be transferred before
  that copy, because the closing probe's factor beats are held back until
  the first copy has been read. The ``reset_core`` run reads the old copy 14
  times, 9 of them during the reset. ``reset_apb`` and
  ``reset_both`` drop ``presetn`` instead (with ``rst_n`` in ``reset_both``),
  and the read across the release must return exactly 0x00000001.
* A closing probe token without a bound ends the check, and ``STATUS`` must
  show its pair 20 ``pclk`` cycles later.

Status copy check
~~~~~~~~~~~~~~~~~

The release 1.1 checker also watches ``status_saturated`` in ``u_config``,
and it checks the register file's copy (``core_ready``, ``token_count`` and
``saturated`` in ``u_apb``) at every falling ``pclk`` edge out of reset. The
copy must equal the reset value or a copy that the core's holding registers
held while its request was high. The script of the copy runs ``limits`` as
well as the five reset runs, and fails a run in which either copy never
changes. It takes the RTL from ``STATUS_CHECK_RTL``, else from the copy's own
``rtl/``, and the bench, checker and cases from ``STATUS_CHECK_BENCH``,
``STATUS_CHECK_CHECKER`` and ``STATUS_CHECK_CASES``, by default those of the
tree it lies in. The release 1.0 script and checker are unchanged.

Results
~~~~~~~

The figures below come from ``signoff run signoff/sablefish_eco1.toml --only
lock,design,bench,coverage,mutants`` on the patched copy that
``eco/eco1/apply.sh`` wrote into ``build/eco1/src``. Lock and design passed,
and all twelve bench runs read BENCH PASS on the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1 copy
   * - Bench time (``rtl_simulation_s``)
     - 18.3 s
     - 18.3 s
   * - Lines
     - 99.75%
     - 99.758% (825 of 827)
   * - Branches
     - 99.71%
     - 99.72% (356 of 357)
   * - Mutants, all modules
     - 30 of 30
     - 30 of 30
   * - Mutants, control logic
     - 19 of 20
     - 19 of 20
   * - ``FIGURE cycles_per_token``
     - 33,189
     - 33,189

The lines not reached are the ``default`` item of the sampler's phase
``case``, as in release 1.0. The survivor is again mutant 90 (see Mutants).
None of the 50 mutants of this draw lies in the new flag logic of
``sf_sampler``, ``sf_config`` or ``sf_apb``, so the faults below stand in for
that part.

``python3 -m unittest tests/test_model.py`` in ``build/eco1/src`` passed its
46 tests. ``tests/crossing/run_status_check.sh`` of the copy passed all six
runs on the patched RTL, with 51 changes of the core's copy and 51 of the
register file's copy in ``limits`` and 421 and 421 in each ``reset_core``
run. The release 1.0 script passed its five runs on the release 1.0 RTL.

Faults
~~~~~~

Each fault below was put into a scratch copy of the patched RTL, and the
twelve runs of the release 1.1 bench were simulated on it. No faulty RTL is
kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Fault
     - Runs that failed
   * - Flag stuck at 0
     - 7 of 12: ``backpressure``, ``limits`` and the five reset runs
   * - Revision left at 0x01
     - 12 of 12, at the first ``ID`` read
   * - Flag over every key that leaves a lane (all of V + E)
     - 1 of 12: ``limits``, at token 46 (beyond top_k)
   * - Greedy flag from e\ :sub:`0` alone
     - 4 of 12: ``limits``, both ``reset_core`` runs and ``reset_apb``
   * - ``presetn`` does not clear the register file's flag
     - 3 of 12: ``reset_apb`` and both ``reset_both`` runs
   * - Core copy takes the flag of the token on the port
     - 1 of 12: ``limits``, at token 25
   * - Core holding bit loaded in every cycle
     - 3 of 12: ``limits`` and both ``reset_core`` runs
   * - Core holding bit reset by ``rst_n``
     - 2 of 12: both ``reset_core`` runs
   * - Register file follows the holding bit in every cycle
     - 5 of 12: ``backpressure``, ``limits``, ``reset_apb`` and both
       ``reset_core`` runs
   * - Core reset does not clear the core's flag
     - Both ``reset_core`` and both ``reset_both`` runs, at the first copy
       after a reset (TOKENS 0, SATURATED 1)

The last fault leaves the flag without a reset, so it was run with registers
starting at 0. From that start the sampler's ``token_held`` assertion fails in
every run without any fault as well, so only the bench's own errors were
counted for it. The status copy check of the copy failed on three of the
faults: the holding bit loaded in every cycle (five runs) and reset by
``rst_n`` (four runs) changed the core's copy while the register file could
capture it, and the register file following the holding bit gave pairs that
the core never sent (six runs).

Known gaps
~~~~~~~~~~

* The mutant draw has no mutant in the flag logic. The flag is checked by the
  directed tokens, the sweeps and the faults above, not by mutants.
* The bench sees the flag only through ``STATUS``. A token whose copy is
  overtaken by the next token's before the register file captures it is not
  checked, which happens wherever tokens follow each other within about 50
  cycles, for example in ``workload``, ``config``, ``stalls`` and the early
  tokens of ``limits``.
* The pairs from before a core reset are accepted for 200 cycles after it. A
  first copy that came late within that window would not be seen.
* The directed tokens and their numbers are those of K = 96. The generator
  builds them for any K from 32 to 96, but only K = 96 was run.

Release 2.0
-----------

Release 2.0, the 1.1 GHz grade, changes no RTL, testbench, model or case.
Its sign-off configuration runs the release 1.1 copy's bench, coverage and
mutants, and runs the twelve bench runs on the grade's own synthesized and
routed netlists (gatesim). CI runs the function checks once, on the grade's
configuration, since the sources are shared with release 1.1.

The grade adds layout content that the bench does not see, and project
checks for it, each seen to fail:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - What it holds
     - Failing case
   * - Spare flops (``make check-spares``, and in the floorplan check on
       the placed DEF in CI)
     - every ``spare_*_flop`` off the chains, with D, SI and SE driven by a
       tie-low cell and CLK traced to ``clk``
     - a spare flop's SI moved onto ``scan_en`` (``test-check-floorplan``);
       on one layout the check failed for real, on three spare flops joined
       to ``pclk`` leaves, before that layout was rebuilt
   * - Clock report, spare SE pins
     - spare flops' SE pins tied low and counted apart from the ``scan_en``
       settling time
     - real scan flops named as spares (``tests/own/test_own_checks.sh``)
   * - Pin table (``make check-g1100-pins``)
     - ``flow/g1100_pins.tsv`` equal to the table written from the rebuilt
       1.0 final DEF
     - the table written from a copy of the 1.0 final DEF with
       ``hvec_data[0]`` moved 10 nm east differs in that row, and the
       ``diff`` exits 1
   * - Released layouts (``make check-release-defs``)
     - the 1.0 and 1.1 final DEFs equal to those of R09 and R12
     - the same copy as the 1.0 final DEF fails ``sha256sum -c`` on
       ``runs/release_defs.sha256``, and the 1.1 DEF beside it passes

The spare cells' own function is not simulated: a spare gate drives nothing
until a change takes it into use.

Release 2.1
-----------

Release 2.1 changes three things against release 1.1. A ``TOPK`` of 0 is
applied as K (no limit) instead of 1, ``tok_data[31]`` carries the SATURATED
flag of the token on the port, and ``ID[15:8]`` reads 0x03. Its testbench and
generator changes are ``tb.patch`` and ``cases.patch`` in ``eco/eco2/``, which
``eco/eco2/apply.sh`` applies to a copy of the release 1.1 files in
``build/eco2/src`` together with the RTL and model patches. The copy's
generator writes its cases. The twelve bench runs are the same as in release
1.1.

Checks of every run
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - ``tok_data[31]``
     - Equal to bit 25 of the expected word of the outcome taken (the
       alternative's word when the alternative was taken), and to the
       bench's own flag for a probe token
   * - ``tok_data[30:18]``
     - 0 on every token, case and probe
   * - Held token
     - The whole of ``tok_data``, bit 31 included, is compared in every
       cycle while the token waits. A token whose record has word 19 set
       must stand on the port for at least 8 cycles, or the run fails. The
       bench prints the held cycles of each flag value at the end of a run
   * - ``ID``
     - 0x534603KK at the first access, and in the register checks of
       ``config``
   * - Probe tokens
     - A ``TOPK`` of 0 is applied as K. Every seventh sweep step writes
       ``TOPK`` 0, so the five reset runs also sample with no limit
   * - Resend race (``reset_core``)
     - The ``TOPK`` values written back to back start at 0 in even steps
       and at 1 in odd steps. A copy that holds 0 gives probe token 63 (all
       64 entries), and the run fails when no step's copy holds 0

Directed tokens
~~~~~~~~~~~~~~~

The new tokens are added to existing cases. The generator fails when a token
written for ``TOPK`` 0 gives the same index with ``TOPK`` applied as 1 (or with
one of the other wrong rules listed), when its flag equals the one of a wrong
rule, and when a record that writes ``TOPK`` 0 ahead of its token is not
sampled over K entries.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Tokens
     - Kind
     - Wrong rules that must differ
   * - ``limits`` 54
     - 128 tied keys, TEMP 0x1000, ``TOPK`` 0. The draw lands on rank K - 1,
       so the token is 95
     - ``TOPK`` applied as 1, K - 1 survivors
   * - ``limits`` 55
     - K entries with -inf last, ``TOPK`` 0. The -inf has weight 0 and
       SATURATED is 1
     - the same, for the flag
   * - ``config`` 10, 11
     - ``TOPK`` 0 written between tokens at TEMP 0x0040 and 0x0030. Token 11
       has 64 calm entries and one -inf, SATURATED 1
     - ``TOPK`` applied as 1, ``TOPK`` 12 of the token before
   * - ``config`` 12 to 19
     - Four pairs: ``TOPK`` 6 (SATURATED 0, the -inf beyond top_k), then
       TEMP 0x0020 and ``TOPK`` 0 with the first factor beat held 3, 0, 1
       and 2 cycles after the APPLY write (timing 3). Either configuration
       is accepted, with SATURATED 1 for the new one and 0 for the old
     - ``TOPK`` applied as 1; the old and new outcomes differ
   * - ``config`` 20, 21
     - ``TOPK`` 1 at TEMP 0 (greedy) and at TEMP 0x0040, SATURATED 0
     - ``TOPK`` 1 applied as K, flag over every sorted entry
   * - ``config`` 22, 23
     - TEMP 0x0028 and ``TOPK`` 0 written inside token 22, applied to token
       23 (SATURATED 1)
     - ``TOPK`` applied as 1
   * - ``backpressure`` 5, 6
     - ``tok_ready`` held 0 for 3,000 cycles from the transfer of the token
       before. Token 5 (raw logits) has SATURATED 1, token 6 has 0
     - none; the flags are asserted by the generator

The timing-3 pairs show where the copy meets the token start. With the first
factor beat 0 or 1 cycles after the write, tokens 15 and 17 were sampled with
the old configuration, and with 2 or 3 cycles, tokens 19 and 13 with the new
one.

Results
~~~~~~~

``tb/run_bench.sh`` in a copy of ``build/eco2/src`` passed all twelve runs in
Verilator, in 12.2 s of simulation. ``tools/sim_bench.sh``, run in the same
copy, passed them as well in the simulator of ``tools/``, with the same token
and cycle counts and no RTL assertion failure. In both ``reset_core`` runs, 11
of the 33 race steps had a copy with ``TOPK`` 0 and 21 held the transfer
across the second reset. ``python3 -m unittest tests/test_model.py``
passed its 47 tests in the copy, and the generator also completes for K = 32,
33, 50 and 64.

``signoff run signoff/sablefish_g1100_eco2.toml --only
lock,design,bench,coverage,mutants`` on ``build/eco2/src`` passed all five
groups (verdict PARTIAL, because the other groups were left out). The release
1.1 column repeats the figures above.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 copy
     - Release 2.1 copy
   * - Bench time (``rtl_simulation_s``)
     - 18.3 s
     - 18.2 s
   * - Lines
     - 99.758% (825 of 827)
     - 99.758% (823 of 825)
   * - Branches
     - 99.72% (356 of 357)
     - 99.72% (355 of 356)
   * - Mutants, all modules
     - 30 of 30
     - 30 of 30
   * - Mutants, control logic
     - 19 of 20
     - 19 of 20
   * - ``FIGURE cycles_per_token``
     - 33,189
     - 33,189

The lines not reached are again the ``default`` item of the sampler's phase
``case``, and the survivor is again mutant 90, which changes no output (see
Mutants). No mutant of this draw lies in the ``TOPK`` clamp itself or in
``tok_data[31]``, so the faults below stand in for that logic. The held-cycle
line of the bench is not a ``FIGURE`` line, because sign-off reads each
``FIGURE`` line as one name and one number.

The held cycles per flag value, from ``tb/run_bench.sh``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Held cycles, flag 1
     - Held cycles, flag 0
   * - ``backpressure``
     - 2,228 (token 5)
     - 10,887
   * - ``limits``
     - 5,766
     - 6,870
   * - ``reset_apb``
     - 4,247
     - 12,528

Faults
~~~~~~

Each fault below was put into a scratch copy of the 2.1 RTL, and the twelve
runs were simulated on it in the simulator of ``tools/`` with the 2.1 bench
and cases. The first three undo one change of the RTL patch each. No faulty
RTL is kept in the repository. The release 1.1 RTL with the 2.1 bench and
cases failed all twelve runs in Verilator, at the ``ID`` read, on
``tok_data[31]`` and on the ``TOPK`` 0 tokens.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Fault
     - Runs that failed
   * - Revision left at 0x02
     - 12 of 12, at the first ``ID`` read (``config`` also at its three
       register-check reads)
   * - ``TOPK`` 0 applied as 1
     - 7 of 12: ``config`` (tokens 10, 11 and 19), ``limits`` (tokens 54 and
       55) and the five reset runs (probe tokens). With the error limit
       lifted, ``reset_core`` also failed all 11 race steps whose copy holds
       0 (token 0 instead of 63)
   * - ``tok_data[31]`` left at 0
     - 8 of 12: ``backpressure`` (token 5), ``config``, ``limits`` and the
       five reset runs
   * - ``tok_data[31]`` from the sampler's running flag
     - 2 of 12: ``backpressure`` (token 5 changed from 1 to 0 while held)
       and ``limits`` (tokens 25 to 28, in both directions)
   * - ``tok_data[18]`` set with the flag
     - 8 of 12, the same runs as the flag left at 0
   * - ``backpressure`` with holds of 1 cycle (case fault)
     - ``backpressure``: tokens 5 and 6 stood 2 and 0 cycles
   * - Race values starting at 1 in every step (bench fault)
     - ``reset_core``: no copy held ``TOPK`` 0

Known gaps
~~~~~~~~~~

* The bench does not measure the sampling times of the specification's table
  (Metal-only ECO 2), whose bounds are derived from the RTL.
* A timing-3 token accepts either configuration, so the cycle in which the
  copy lands is seen only through the outcomes above.
* ``config`` has no ``tok_ready`` idle cycles, so its ``TOPK`` 0 tokens are
  checked at the transfer only.
* Only K = 96 was simulated.

Release 2.2
-----------

Release 2.2 changes the RTL only inside the factor buffer: each macro's clock
pin is driven by its own clock gate on its ``ce`` flop. The testbench, model
and cases are those of release 2.1 byte for byte (``make
check-lp-sources``), so the sign-off's bench, coverage and mutants run the
2.1 bench on the 2.2 RTL.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - What it shows
   * - ``make check-lp-sources``
     - ``tb/``, ``model/`` and ``tests/`` of the 2.2 copy equal those of the
       2.1 copy. ``make test-check-lp-sources`` changes one line in the
       testbench, the model and a case file in turn, and each must fail.
   * - ``make test-macro-gates``
     - Over the whole ``workload`` (67,593 cycles) and ``stalls`` (14,923
       cycles, 9,163 with the stall high) cases on the 2.2 RTL, each macro
       clock pin has one rising edge in each cycle with its ``ce_in`` high and
       none in the others. The lane words equal those of the same runs on the
       2.1 RTL in every cycle with ``lane_valid`` high. A copy with the gate
       enabled from a flop one cycle behind ``ce_q`` must fail, and does (240
       clock mismatches, 66,492 lane mismatches).
   * - Sign-off bench, coverage and mutants on ``sablefish_g1100_lp``
     - The 12 runs of the 2.1 bench on the 2.2 RTL.
   * - ``make macro-clocks RUN=g1100_lp``
     - On the final layout, each macro's clock pin is driven through its own
       gate, with at most 60 ps of slew at TT, a lead of at least 10 ps at FF
       over its launching registers, and no negative slack at the gate's
       enable or the macro's input pins. ``make test-macro-clocks`` must see
       it fail at a 20 ps slew limit and at a 100 ps lead limit.

Known gaps
~~~~~~~~~~

* The gate test is a zero-delay simulation with the testbench's own model of
  the clock gate. Glitches, the latch's timing and the gate's skew against
  the macro are left to the sign-off's timing checks.
* ``scan_en`` stays 0 in the gate test, so the gates' SE path is seen only by
  the scan shift check.
* In cycles with ``lane_valid`` low the 2.1 lane row is X while 2.2 holds its
  last word. The comparison accepts that difference only where the 2.1 row
  holds X.
* No drawn mutant falls in the new gate instances. The late-gate copy stands
  in for one.

Release 3.0
-----------

Release 3.0 changes the RTL inside the factor buffer, which drives three
``fakeram7_256x256`` (``u_half0_sram``, ``u_half1_sram``, ``u_extra_sram``)
through the wrapper ``sf_sram_wide``, each with its own clock gate, and in
``sf_config``, which takes ``presetn`` through a synchronizer of its own
(specification, Configuration after resets). The model and cases are those of
release 2.2 byte for byte. The testbench is that of 2.2 with
``eco/wide/bench.patch``, which adds the two reset parts below, and the copy
adds the project's two simulation models of the wide macro. The sign-off's
bench, coverage and mutants run this bench on the 3.0 RTL with the kit's model
of the macro as the sign-off corrects it.

Resets of both domains
~~~~~~~~~~~~~~~~~~~~~~

When ``rst_n`` and ``presetn`` fall together with no copy in flight, the copy
that reopens the core must hold the register reset values, which the register
file can send only after ``presetn`` has risen. The reset sweeps cannot see a
core that opens too early, because after every ``presetn`` they hold the
probe's factor beats back until PENDING has fallen. The sign-off allows the
bench twelve runs, so each check runs at the start of an existing run,
selected by a plusarg, and the run then goes on with its own sweeps and case.
The bench refuses either plusarg in a run without a reset sweep.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Bench run
     - Part added ahead of the sweep
   * - ``+test=reset_core +reset_cycles=8 +seed=2 +power_up``
     - Power-up with the probe offered from time 0
   * - ``+test=reset_both +reset_cycles=8 +seed=3 +together``
     - Both pins dropped in one ``clk`` cycle after an idle token, at 11
       phases one ``clk`` cycle apart

Both parts check that no core port opens while ``presetn`` is low, and that
token 0 after the resets is the probe token that the bench predicts from the
reset values (V = 131,072, E = 0, ``TEMP`` 0x1715, ``TOPK`` = K, generator
loaded with 0x9E3779B9) with the probe arithmetic of the sweeps. The probe is
built so that the expected token (30) lies outside the first 16 entries, all
that a copy from before the reset could reach. ``STATUS`` must then read
TOKENS 1, CORE_READY 1 and PENDING 0, and the registers their reset values.

* ``+power_up``: both pins start high and fall at 2 ps (``rst_n``) and 5 ps
  (``presetn``) for their minimum lengths, and the probe is offered from time
  0. A beat taken in the first 3 ``clk`` cycles, before the ports close, is
  lost with the reset, so the bench offers the token again from its first
  beat and prints how many beats were lost. The design's assertions are off
  until both pins have risen, because a random start breaks them at the first
  edge.
* ``+together``: each step writes ``VOCAB`` = 16, ``EXTRA`` = 0, ``TEMP``,
  ``TOPK`` and ``SEED``, applies them, waits for PENDING to fall, takes one
  token and idles for 300 ``clk`` cycles. Both pins then fall in one ``clk``
  cycle, ``rst_n`` rises after 8 ``clk`` cycles and ``presetn`` after 8
  ``pclk`` cycles, and the probe is offered from the fall on with no wait for
  PENDING. The fall moves by one ``clk`` cycle a step. A failing step ends the
  run.

``make test-wide-power-up`` (``tests/wide/run_power_up.sh``) runs the
``+together`` run from X and the ``+power_up`` run from 16 random two-state
start states of ``sablefish``, through the simulator hook
``tools/sim_wide_random.sh``. Every run must pass on the 3.0 RTL, and on a
copy with ``eco/wide/reset.patch`` taken out the ``+together`` run and at
least one start must fail before the sweep begins (run R33).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - What it shows
   * - ``make check-wide-sources``
     - ``tb/``, ``model/`` and ``tests/`` of the 3.0 copy equal those of the
       2.2 copy, apart from ``tb/fakeram7_256x256.sv`` and
       ``tests/scan/fakeram7_256x256.sv``, which must be there and not in
       2.2, and ``tb/sablefish_tb.sv``, which must be the 2.2 testbench with
       ``eco/wide/bench.patch`` applied. It names the plusargs that the patch
       adds (``+power_up`` and ``+together``). ``make
       test-check-wide-sources`` changes one line in the testbench, the
       model, a case and the 256 x 128 scan model, adds a file, removes a
       file, removes a wide model, restores the unpatched testbench and adds
       a line to the patched one, and each must fail.
   * - ``make test-wide-models``
     - Each wide model (the testbench's and the scan simulation's) against
       two 256 x 128 models of its kind side by side on 4,000 cycles of the
       same random accesses (827 writes, 1,965 reads, 606 of them right after
       a cycle with ``ce_in`` low), the wide word equal to {east, west} with
       X matching X. A copy of each wide model with read bit 200 inverted
       must fail, and does (2,060 and 2,941 mismatches).
   * - ``make test-wide-macro-gates``
     - Over the whole ``workload`` and ``stalls`` cases on the 3.0 RTL, each
       macro clock pin has one rising edge in each cycle with its ``ce_in``
       high and none in the others, and the lane words and macro enables
       equal those of the same runs on the 2.2 RTL in every cycle. Copies
       with a gate enabled one cycle late, and with factor half 1 enabled on
       every read, must fail.
   * - ``make test-wide-enable-check``, and the extra bench of the sign-off
     - ``tests/wide/enable_check_tb.sv`` wraps the unchanged testbench and
       checks every macro's ``ce`` against the factor buffer's accesses of
       the cycle before, at its ports where the RTL hierarchy stands and at
       its gate enables in the sign-off's flattened mutant netlist. A copy
       that enables ``u_half1_sram`` on every read must fail. In the
       sign-off it catches mutant 8 of the 3.0 draw.
   * - ``make wide-status-copy``
     - The status copy check on the 3.0 copy.
   * - Sign-off bench, coverage and mutants on ``sablefish_g1100_wide``
     - The 12 runs of the 3.0 bench on the 3.0 RTL, with 33,189 cycles a
       token and every token as in 2.2, and the three runs of the extra
       bench.
   * - Scan shift, four-state reset simulation, equivalence, crossings
     - ``make scan-shift RUN=g1100_wide`` shifts through all 16 chains of the
       final netlist with the wide scan model. ``make test-wide-reset-sim``
       runs the testbench's five reset runs (two of them with ``+power_up``
       and ``+together``) on the 3.0 RTL in the four-state
       simulator, where every register starts at X, and a copy whose owner
       flags have no reset must fail (it does, with ``logit_ready`` and
       ``hvec_ready`` at X after reset). The sign-off's gate simulation from
       random and all-ones starts, its equivalence and RTL checks, and its
       crossing check run on 3.0.
   * - ``make macro-clocks RUN=g1100_wide``
     - On the final layout, each macro's clock pin is driven through its own
       gate, with at most 45 ps of slew at TT, a lead of at least 10 ps at FF,
       and no negative slack at the gate's enable or the macro's input pins.

Known gaps
~~~~~~~~~~

* The testbench sees only the lanes' words, so a fault that enables a macro
  when it is not accessed, without changing a word, passes it. Mutant 8 of
  the 3.0 draw is such a fault. The extra bench catches it, but an extra
  bench does not count at a release.
* In the mutant netlist the extra bench reads the accesses from the factor
  buffer's own gate enables, so a fault shared by ``ce`` and those enables
  (in the fill decode, say) would pass it there; the port check catches it
  in the RTL runs.
* The model check runs one seed of 4,000 cycles, with X driven on the inputs
  only while ``ce_in`` is low.
* The sign-off's bench uses the kit's macro model, which corrupts the whole
  memory when ``ce_in`` is high with X on ``we_in`` or ``addr_in``, not the
  project's bench model.
* The ``+power_up`` part passes on the RTL without the reset mend from zero,
  from X and from all ones. It finds the fault only from random starts, which
  the sign-off gives netlists alone, so in the sign-off's RTL runs only
  ``+together`` fails on that RTL. At one random start only the port check
  failed, because a random copy gave the expected token.
* ``+together`` stops at its first failing step, so a failing log does not
  show which other phases fail too. Each part runs in one bench run only.
* From a random start, the RTL runs without ``+power_up`` stop at the first
  edge on the design's assertion ``entries_in_order`` in ``sf_sorter``, which
  no reset has reached yet. The sign-off starts its RTL runs at zero.
