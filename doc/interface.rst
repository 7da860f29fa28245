Sablefish-SMP interface
=======================

This note specifies what is seen at the ports and registers of ``sablefish``.
It is written so that a testbench can be built from it and from the number
formats in the specification. Every rule that a test needs is
given once, here or there.

It describes releases 2.1, 2.2 and 3.0, which are the same at every port and
register. The releases differ as follows, and each difference
is marked with its release below. Ports, pins and throughput are the same in
every release.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Release
     - Change against the one before
   * - 1.1
     - ``STATUS[2]`` SATURATED is new, and ``ID[15:8]`` reads 0x02 (0x01 in
       release 1.0)
   * - 2.0
     - Same function as 1.1, with ``clk`` at 1.1 GHz (0.909 ns)
   * - 2.1
     - ``tok_data[31]`` carries the token's SATURATED flag, a ``TOPK`` of 0
       is applied as K (no top-k limit) instead of 1, and ``ID[15:8]`` reads
       0x03. The layout is release 2.0 changed in metal only
   * - 2.2
     - Same function as 2.1, ``ID`` included. Each macro is clocked only in
       the cycles in which it reads or writes, which is not visible at the
       ports
   * - 3.0
     - Same function and token cycles as 2.2, ``ID`` included. Three
       256 x 256 macros hold the words that six 256 x 128 macros held, which
       is not visible at the ports. The core captures no configuration copy
       that the register file sends while ``presetn`` is low (Resets)

Ports
-----

All ports except ``pclk``, ``presetn`` and the APB group belong to the core
clock ``clk``. Every port is a scalar or a packed vector. Inputs are sampled
and outputs change on the rising edge of their clock.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     - \-
     - Core clock, 1.0 GHz in the functional mode
   * - ``rst_n``
     - in
     - async
     - Core reset, active low, asynchronous at the pin
   * - ``logit_valid``
     - in
     - clk
     - Logit beat offered
   * - ``logit_ready``
     - out
     - clk
     - Logit beat accepted in a cycle with ``logit_valid``
   * - ``logit_data[63:0]``
     - in
     - clk
     - Four BF16 base logits; bits ``[16i+15:16i]`` belong to lane i
   * - ``hvec_valid``
     - in
     - clk
     - Hidden vector offered
   * - ``hvec_ready``
     - out
     - clk
     - Hidden vector accepted in a cycle with ``hvec_valid``
   * - ``hvec_data[63:0]``
     - in
     - clk
     - Eight INT8 elements; byte j (bits ``[8j+7:8j]``) is element j
   * - ``hvec_scale[7:0]``
     - in
     - clk
     - E8M0 scale of the hidden vector
   * - ``wr_valid``
     - in
     - clk
     - Write beat offered
   * - ``wr_ready``
     - out
     - clk
     - Write beat accepted in a cycle with ``wr_valid``
   * - ``wr_data[255:0]``
     - in
     - clk
     - Four rows of 64 bits; bits ``[64r+63:64r]`` are row r of the word
   * - ``wr_scale[7:0]``
     - in
     - clk
     - E8M0 scale of the 32-row group that the beat opens
   * - ``wr_extra``
     - in
     - clk
     - 0: factor word of the current token; 1: extra-row word
   * - ``wr_addr[7:0]``
     - in
     - clk
     - Word address of an extra-row beat; ignored for factor beats
   * - ``tok_valid``
     - out
     - clk
     - Sampled token offered
   * - ``tok_ready``
     - in
     - clk
     - Token accepted in a cycle with ``tok_valid``
   * - ``tok_data[31:0]``
     - out
     - clk
     - Token index in bits ``[17:0]``, the token's SATURATED flag in bit
       ``[31]`` (2.1; 0 before), bits ``[30:18]`` are 0
   * - ``pclk``
     - in
     - \-
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - async
     - APB reset, active low, asynchronous at the pin
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - pclk
     - APB control
   * - ``paddr[11:0]``
     - in
     - pclk
     - APB byte address; bits ``[1:0]`` are ignored
   * - ``pwdata[31:0]``
     - in
     - pclk
     - APB write data
   * - ``prdata[31:0]``
     - out
     - pclk
     - APB read data, valid in the cycle with ``pready``
   * - ``pready``
     - out
     - pclk
     - Transfer completes; low while the APB logic is in reset
   * - ``pslverr``
     - out
     - pclk
     - Error response, valid in the cycle with ``pready``
   * - ``scan_en``
     - in
     - clk
     - Scan shift enable; 0 in the functional mode
   * - ``scan_in[15:0]``
     - in
     - clk, pclk
     - Chain inputs; chain 15 is the ``pclk`` chain
   * - ``scan_out[15:0]``
     - out
     - clk, pclk
     - Chain outputs; 0 in the RTL, which has no chains

A transfer on a valid/ready port happens in a cycle in which both are 1.
``logit_ready``, ``hvec_ready``, ``wr_ready`` and ``tok_valid`` do not depend
combinationally on any input, so a source may wait for ready before it raises
valid. Once raised, ``tok_valid`` and ``tok_data`` hold until the transfer.
The block does not require an input source to hold valid or data stable, but
a withdrawn beat is not seen.

Tokens
------

The block scores one token at a time. A token consumes, in this order:

* one hidden vector from the ``hvec`` port;
* ``V/4`` logit beats from the ``logit`` port, beat b carrying base entries
  ``4b`` to ``4b+3``;
* ``V/4`` factor beats (``wr_extra`` = 0) from the write port, beat b carrying
  the up-projection rows of entries ``4b`` to ``4b+3``;
* the ``E`` extra rows held in the extra-row store, scored as entries ``V`` to
  ``V+E-1``.

It then emits one token index on the ``tok`` port. V and E are those of the
configuration that the token uses (see Configuration below). The n-th hidden
vector accepted, the n-th group of ``V/4`` logit beats and the n-th group of
factor beats all belong to token n. The three streams are independent: each
may run ahead of the others, and the block applies back-pressure on each.

Hidden vector
~~~~~~~~~~~~~

The block holds one hidden vector for the token being scored and buffers one
more. ``hvec_ready`` is 1 while that buffer is empty, so a vector offered in
the middle of a token is accepted and kept for the next token. With no token
being scored, the block takes one vector into the buffer. A token does not
start scoring until its vector has arrived.

Factor rows and scales
~~~~~~~~~~~~~~~~~~~~~~

Row r of a token's factor stream (entry r) is element bytes
``wr_data[64(r mod 4)+8j+7 : 64(r mod 4)+8j]`` for j = 0 to 7 of beat
``floor(r/4)``. Each element is a signed INT8. The rows of a token form groups
of 32 (eight beats). ``wr_scale`` is taken from the first beat of each group
(beat b with b mod 8 = 0) and applies to the 32 rows of that group; it is
ignored on the other beats. When V/4 is not a multiple of 8, the last group is
short and still takes its scale from its first beat.

Extra rows
~~~~~~~~~~

An extra-row beat (``wr_extra`` = 1) writes word ``wr_addr`` of the extra-row
store, which holds rows ``4 wr_addr`` to ``4 wr_addr + 3`` in the same layout
as a factor beat. A beat with ``wr_addr`` mod 8 = 0 opens group
``wr_addr / 8``: it sets the scale of extra rows ``32 (wr_addr / 8)`` to
``32 (wr_addr / 8) + 31`` and marks the group as written. Other beats leave the
scale as it is. An extra row in a group that has not been opened since the last
core reset scores with a correction of zero, so its key is 0 (its base logit is
zero). Software writes every word of a group that it opens; a row whose word
was never written since power-up has an undefined key.

Extra-row beats are ordered against tokens. Let T be the number of tokens whose
factor beats have all been accepted when an extra-row beat is accepted. The
beat is written into the store only after the block has finished scoring the
extra rows of tokens 0 to T-1, and it applies from token T on. While it waits
inside the block, up to two more beats are accepted behind it, and then
``wr_ready`` stays 0 until it has been written. This never deadlocks, because
the tokens that the beat waits for need no later write beat.

Token output
~~~~~~~~~~~~

Each token's index appears on ``tok_data[17:0]``, ``tok_valid`` = 1, in token
order. From release 2.1, ``tok_data[31]`` carries the token's SATURATED flag,
as ``STATUS.SATURATED`` defines it, and holds with the token while
``tok_ready`` is 0, so the consumer gets the flag with each token without an
APB read. ``STATUS.SATURATED`` is unchanged.

While ``tok_ready`` is 0 the block keeps the token. It finishes scoring and
sampling one more token and scores the next one into the sorter, then takes
no more logit beats than its two-beat buffer holds. Write beats stop when both
halves are full. The hidden-vector buffer still fills if it is empty. No token
is dropped or repeated.

Configuration registers
-----------------------

The register file sits on ``pclk``. Every access takes two cycles (``pready``
is 1 in the access phase) once the APB logic is out of reset. Reserved bits
read as 0 and ignore writes. A register reads back the field as written; the
limits in the table apply to the copy that is sent to the core.

.. list-table::
   :header-rows: 1
   :widths: 8 10 6 18 58

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - R
     - ``0x5346_03KK``
     - ``[31:16]`` 0x5346, ``[15:8]`` revision, 0x03 (2.1; 0x02 in 1.1
       and 2.0, 0x01 in release 1.0), ``[7:0]`` sorter depth K
   * - 0x004
     - ``CTRL``
     - W
     - 0
     - ``[0]`` APPLY: writing 1 transfers the configuration to the core;
       reads as 0
   * - 0x008
     - ``STATUS``
     - R
     - 0
     - ``[0]`` PENDING, ``[1]`` CORE_READY, ``[2]`` SATURATED (1.1),
       ``[31:16]`` TOKENS, the number of tokens emitted modulo 65,536
   * - 0x010
     - ``VOCAB``
     - RW
     - 0x20000 (131,072)
     - ``[17:2]`` V/4; ``[1:0]`` read 0. Applied as 4 when 0 and as
       131,072 when above it
   * - 0x014
     - ``EXTRA``
     - RW
     - 0
     - ``[10:2]`` E/4; ``[1:0]`` read 0. Applied as 1,024 when above it
   * - 0x018
     - ``TEMP``
     - RW
     - 0x1715 (about 1.4426)
     - ``[15:0]`` c, unsigned with 12 fraction bits, c = log2(e)/T for
       temperature T; 0 selects the top entry
   * - 0x01C
     - ``TOPK``
     - RW
     - K
     - ``[6:0]`` top_k. Applied as K when 0 or above K (2.1; a 0 was
       applied as 1 before)
   * - 0x020
     - ``SEED``
     - RW
     - 0
     - ``[31:0]`` generator seed; a write marks the seed for loading

Any other offset returns ``prdata`` = 0 and ``pslverr`` = 1, and a write to it
has no effect. A write to ``ID`` or ``STATUS`` returns ``pslverr`` = 1.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

Writes to ``VOCAB``, ``EXTRA``, ``TEMP``, ``TOPK`` and ``SEED`` change only the
register file. Writing 1 to ``CTRL.APPLY`` copies all five registers to the
core, with a seed-load flag that is 1 when ``SEED`` was written since the last
transfer. ``STATUS.PENDING`` is 1 from that write until the core has
acknowledged the copy. While PENDING is 1, a write to ``CTRL`` or to any of the
five registers returns ``pslverr`` = 1 and has no effect, and reads are
served. PENDING is also 1, with the same refusals, while an automatic transfer
is outstanding, the one that answers the core's request after ``rst_n``
included.

The core keeps the copy as a staged configuration and applies it when the next
token starts, which is when the factor beat that opens the token is accepted.
The whole token (its V and E, the sampling constant c, top_k and the seed) then
uses that one configuration, whenever its later stages run. A second copy that
arrives before the first is applied replaces it, and the seed-load flags of
both are ORed. A copy that arrives in the cycle in which a token starts is
applied at the next token.

An automatic transfer (after ``presetn``, or when the core asks after its
reset) copies the registers as they stood before an APB write that completes
in the same ``pclk`` cycle. That write goes into the next transfer, and a
``SEED`` write keeps its load mark.

When a token starts with a seed-load flag set, the generator is loaded with the
seed before it is advanced for that token (see the specification for the
generator). Without the flag, the generator continues its sequence, so a
change of temperature or top_k alone does not restart it.

Status
~~~~~~

``STATUS.CORE_READY``, ``STATUS.TOKENS`` and ``STATUS.SATURATED`` are copied
from the core through a handshake and trail the core by at most 12 ``pclk``
cycles outside resets, because a copy already in flight finishes its
handshake before the next one is sent. TOKENS counts transfers on the ``tok``
port since the last core reset. After a core reset the core sends its status no earlier than 63 ``clk`` cycles
after the reset ends (see the specification, Clocks and resets).

SATURATED (1.1) describes the most recently emitted token, and travels in the
same copy as TOKENS, so one read gives TOKENS and SATURATED of the same token.
It is 1 when at least one of that token's survivors has a key at either bound
of the key range, 2\ :sup:`23` - 1 or -2\ :sup:`23`, whatever the
temperature. The survivors are e\ :sub:`0` to e\ :sub:`n-1` of the
specification's Sampler section: the top_k entries that the sorter holds when
the token's sampling starts, or all of its valid entries when there are fewer.
An entry that the filter or the sorter dropped never counts, and a key that
reaches a bound counts whether or not a clamp put it there. Keys at a bound
are ordered among themselves by index alone, so software can use the flag to
find the tokens whose draw may rest on that order.

Both resets clear SATURATED with the rest of STATUS as follows. After
``presetn`` it reads 0 with TOKENS. A core reset clears the core's flag, but
the register file keeps the last copy through it: a read during or just after
a core reset returns the old TOKENS and SATURATED together. A copy that the
core sends in the cycles before its reset takes effect carries the values from
before the reset too. The first copy that the core sends after the reset,
63 ``clk`` cycles after it ends, has TOKENS 0 and SATURATED 0 when no token
was transferred since the reset, and otherwise the pair of the last token
transferred. Software that must see the
(0, 0) copy holds ``tok_ready`` low until it has read it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Extra-row beat while the block scores extra rows
     - The beat waits as described under Extra rows; it never changes a token
       that has already had all its factor beats accepted
   * - Extra-row beat in the middle of a token's factor beats
     - T counts only tokens with all factor beats accepted, so the beat
       applies from the token whose factor beats it interrupts
   * - APB write of a configuration register or ``CTRL`` while PENDING
     - ``pslverr`` = 1, no effect
   * - ``CTRL.APPLY`` written while the core scores a token
     - Applied at the next token start; the running token is unchanged
   * - ``CTRL.APPLY`` in the cycle range around a token start
     - Applied at the first token start after the core captured the copy; a
       token never mixes two configurations
   * - Hidden vector in the middle of a token
     - Accepted into the one-deep buffer and used by the next token
   * - ``tok_ready`` held at 0
     - The token waits. Two more tokens may be scored, the first of them
       sampled, then the input ports stop
   * - Write beats ahead of logit beats, or the reverse
     - Each stream is held by its own ready. The block takes factor beats up
       to two halves (each at most 1,024 rows of one token) and three beats
       ahead of the logit stream
   * - Two extra-row beats to one address
     - The later one wins for the tokens after it; order is that of the port

Resets
------

Each clock domain has its own reset. Both are asynchronous at the pins and
synchronized inside, and the clock of a domain must run while its reset is
low. ``pclk`` may stop while ``presetn`` is high. The core keeps scoring,
configuration transfers, PENDING and STATUS wait for ``pclk``, and the core
cannot leave its own reset until ``pclk`` runs.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` low
     - 8 ``clk`` cycles
     - Core control state returns to reset. Within 3 ``clk`` cycles of the pin
       falling, and before any other core register is reset, ``logit_ready``, ``hvec_ready``, ``wr_ready`` and
       ``tok_valid`` are 0 and stay 0 until the core is ready again. Tokens in
       flight, buffered beats, the staged configuration, the extra-row scales
       and the token count are lost. The generator returns to its zero-seed
       constant.
   * - ``presetn`` low
     - 8 ``pclk`` cycles. Up to release 2.2, ``presetn`` also stays high for
       at least 5 ``pclk`` cycles before it falls again
     - The register file returns to the reset values in the table above,
       PENDING is cleared and, within 3 ``pclk`` cycles of the pin falling,
       ``pready`` is 0 until the APB logic is ready.
       The core keeps scoring with the configuration that it has. In 3.0 a
       copy that was in flight when the pin fell may be captured or dropped,
       and one sent after the fall is dropped
   * - both low
     - Both lengths. Up to release 2.2, ``rst_n`` also stays low until
       ``presetn`` has been low for 8 ``pclk`` cycles
     - Both of the above

The extra-row store keeps its contents through a core reset, but every group
is marked unopened, so extra rows score with a zero correction until they are
written again.

After ``rst_n`` rises, the core requests the configuration. The register file
answers with a transfer of its current contents, as they read, with the
seed-load flag set. The core stages that copy like any other and applies it at
the first token start. Only once it has captured a copy do the core's ready and
valid outputs open, and STATUS.CORE_READY shows when it has. A transfer that
was pending when the core was reset is captured once the core leaves reset,
and then stands for the requested copy. The first copy that the core captures
after its reset always loads the seed, because the generator was reset too.

In 3.0 the core takes ``presetn`` through a synchronizer of its own. A copy
that reaches the core while it sees the pin low is acknowledged but not
captured, and a core still waiting for its first copy after ``rst_n`` asks
again. No copy that the register file sends while ``presetn`` is low is
captured, so the core needs ``pclk`` running and ``presetn`` high to leave
reset. When both resets are low together, the core
leaves its own reset, asks and stays closed until ``presetn`` has risen and
the register file has left its reset and sent its reset values with the
seed-load flag. Token 0 after such a reset therefore uses the reset values
(V = 131,072, E = 0, c = 0x1715, TOPK = K, generator loaded with
0x9E3779B9), and so does token 0 after power-up from any start state. A copy
that the register file sent before ``presetn`` fell is still captured if it
reaches the core before the core has seen the pin fall. It can reopen the core,
for example when ``rst_n`` ended before ``presetn`` fell, and the transfer of
the reset values then follows and applies from the next token start.

Up to release 2.2 the core has no view of ``presetn``, and the register file
still answers a request with its old contents for up to four ``pclk`` edges
after the pin falls. With ``rst_n`` held low until ``presetn`` has been low for
8 ``pclk`` cycles, the register file's reset has cleared its request before
the core leaves its own reset. The core then stays closed until ``presetn``
has risen and the register file has sent its reset values with the seed-load
flag, and token 0 uses them, as in 3.0. This holds at power-up too. When
``rst_n`` rises before ``presetn`` falls, the core can capture the old contents
in those four edges and open, and the reset values follow from the next token
start.

After ``presetn`` rises alone, the register file transfers its reset values,
with the seed-load flag set, as if APPLY had been written. PENDING is 1 when
``pready`` returns and stays 1 until the core acknowledges, and the core
applies the values at its next token start. Every copy that the core captures
also makes it send its status again, so once PENDING has fallen STATUS no
longer shows the reset values and trails the core as at other times. Software
that wants other values writes them after PENDING falls and writes APPLY
again.

The first cycle in which each port can accept a transfer after its reset is
given in the specification; a testbench offers a transfer in every cycle
around the release and checks that none is accepted early and none is lost.

Scan
----

In the shift mode ``scan_en`` is 1 and every chain shifts one bit per clock
edge of its domain: chains 0 to 14 on ``clk`` and chain 15 on ``pclk``. The
chains invert: ``scan_out`` gives the complement of the bit shifted in when the
chain holds an odd number of inverting stages; the chain list in the build
gives each chain's length and polarity. In the RTL, ``scan_out`` is 0.
