Sablefish-SMP specification
===========================

Sablefish-SMP is the output-head sampler of one decode cluster. For each token
it takes the base logits from the head matrix engine, corrects every logit with
a rank-8 adapter term, keeps the running top K of the corrected keys without
storing the logit vector, and draws one token from those K with temperature. It
is one flat block, ``sablefish``, in ASAP7, clocked at 1.0 GHz. The ports and
registers are specified in the interface specification; this note gives the arithmetic,
the structure, the clocking and the floorplan.

Data flow
---------

A token runs as follows.

#. The token's hidden vector (eight INT8 values and an E8M0 scale) is taken
   from the one-deep vector buffer and held for all four lanes.
#. Logit beat b is joined with factor word b, read from the half of the factor
   buffer that holds it. The word carries the four up-projection rows of
   entries 4b to 4b+3.
#. Lane i forms the rank-8 dot product for entry 4b+i, shifts it by the two
   scales, converts the BF16 logit to Q11.12 and adds the two with saturation.
   The result is the entry's key.
#. After the last base beat, the E extra rows are read from the extra-row store
   and scored through the same lanes with a base logit of zero.
#. Each lane passes a key to its survivor FIFO only if it beats the sorter's
   current K-th entry, or while the sorter holds fewer than K entries.
#. An arbiter moves one survivor per cycle from the FIFOs into the insertion
   sorter, which keeps the top K entries (key and index).
#. When the token's last candidate has been inserted, the sorter copies its K
   entries into the sampler's buffer in one cycle and clears itself. The next
   token can start scoring at once.
#. The sampler makes two passes over the first ``top_k`` entries of its
   buffer, draws and puts the token index on the output.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Instance
     - Module
     - Contents
   * - top
     - ``sablefish``
     - Ports, instances and wiring only
   * - ``u_apb``
     - ``sf_apb``
     - Register file on ``pclk``, the ``pclk`` side of both crossings
   * - ``u_config``
     - ``sf_config``
     - Core side of both crossings, staged configuration
   * - ``u_core_reset``, ``u_apb_reset``
     - ``sf_reset``
     - Reset synchronizer, pipelined reset tree, port-open flags
   * - ``u_writer``
     - ``sf_writer``
     - Write-port registers, ping-pong fill, extra-row writes, scales
   * - ``u_buffer``
     - ``sf_factor_buffer``
     - The six SRAM wrappers, their port registers and half ownership
   * - ``u_sequencer``
     - ``sf_sequencer``
     - Token state, read addresses, extra phase, end of token
   * - ``u_logit_in``
     - ``sf_logit_in``
     - Logit skid FIFO, vector buffer and vector register
   * - ``u_lane0`` to ``u_lane3``
     - ``sf_lane``
     - BF16 conversion, dot product, scale shift, add, threshold compare
   * - ``u_fifo0`` to ``u_fifo3``
     - ``sf_fifo``
     - Survivor FIFOs with registered full flags
   * - ``u_sorter``
     - ``sf_sorter``
     - Arbiter, candidate register, K-entry insertion sorter
   * - ``u_sampler``
     - ``sf_sampler``
     - Sample buffer, exp2 table, generator, draw, token output register
   * - wrappers
     - ``sf_sram``, ``sf_clock_gate``, ``sf_sync``
     - SRAM macro, ICG cell and two-flop synchronizer

The sorter depth K is the RTL parameter ``SORT_DEPTH`` of ``sablefish``.

Number formats
--------------

The reference model in ``model/`` implements every rule below and is the
arbiter of bit-exactness.

BF16 to Q11.12
~~~~~~~~~~~~~~

A key is a signed 24-bit integer q, worth q / 4096 (Q11.12), from
-2\ :sup:`23` to 2\ :sup:`23` - 1. A BF16 logit with sign s, exponent e and
fraction m (7 bits) converts as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Result
   * - e = 0 (zero, subnormal)
     - 0
   * - e = 255, m = 0 (infinity)
     - 2\ :sup:`23` - 1 for +inf, -2\ :sup:`23` for -inf
   * - e = 255, m != 0 (NaN)
     - -2\ :sup:`23`, whatever the sign
   * - otherwise
     - M = 128 + m shifted by e - 122: left when e >= 122, right with
       round to nearest, ties to even, when e < 122; then negated when s = 1
       and clamped to the key range

Rank-8 correction
~~~~~~~~~~~~~~~~~

For hidden elements h\ :sub:`j` and row elements w\ :sub:`j` (signed INT8),
the dot product is D = sum over j of h\ :sub:`j` w\ :sub:`j`, from -130,048 to
131,072. The vector scale byte hs and the group's row scale byte rs give the
shift sh = hs + rs - 242, which is the exponent of
2\ :sup:`hs-127` 2\ :sup:`rs-127` with the 12 fraction bits of the key added.
The correction is

* 0 when hs = 255 or rs = 255 (E8M0 NaN), or when the row is an extra row of
  an unopened group;
* otherwise D 2\ :sup:`sh` rounded to nearest, ties to even, and clamped to the
  key range.

For sh <= -18 the correction is 0, and for sh >= 24 it saturates unless D = 0,
so the hardware clamps the shift amount to -18 to 24 with the same result.

The key is the sum of the converted logit and the correction, clamped to the
key range. Extra rows use a converted logit of 0.

Order, filter and sorter
~~~~~~~~~~~~~~~~~~~~~~~~

Entries are ordered by key, higher first, and on equal keys by index, lower
first. The 42-bit value ``{key XOR 0x800000, NOT index}`` compared as an
unsigned number gives this order directly; a higher value ranks first. Indices
within a token are unique, so the order is total and the top-K set does not
depend on the order in which candidates reach the sorter.

A lane passes a candidate when the sorter holds fewer than K entries or when
the candidate ranks before the sorter's K-th entry. The lanes see the K-th
entry one or two cycles late. Within a token a late threshold only passes more
candidates, and the sorter discards a candidate that ranks after its K-th entry
once it is full.

Sampler
~~~~~~~

Let e\ :sub:`0` to e\ :sub:`K-1` be the sorter's entries in rank order, n the
smaller of top_k and the number of valid entries, k\ :sub:`i` the keys and c
the token's ``TEMP`` value.

* When c = 0 the token is the index of e\ :sub:`0`.
* Otherwise, for i < n: d\ :sub:`i` = k\ :sub:`0` - k\ :sub:`i` (24 bits,
  unsigned) and x\ :sub:`i` = d\ :sub:`i` c, with 24 fraction bits. The
  integer part is p = x >> 24 and the fraction f = (x >> 8) AND 0xFFFF, split
  into j = f >> 10 and r = f AND 0x3FF.
* The table is T[j] = round(32768 2\ :sup:`-j/64`) for j = 0 to 64, so T[0] =
  32768 and T[64] = 16384.
* The weight is w\ :sub:`i` = (T[j] - (((T[j] - T[j+1]) r) >> 10)) >> p, and
  0 when p >= 16.
* S is the sum of the n weights (at most 22 bits) and u = (R S) >> 32, where R
  is the generator output for the token.
* The token is the index of the first e\ :sub:`i` whose running sum
  w\ :sub:`0` + ... + w\ :sub:`i` exceeds u. Because w\ :sub:`0` = 32768 and
  u < S, such an entry exists.

Release 1.1 adds the token's saturation flag (``STATUS.SATURATED`` in the
interface note). It is 1 when some k\ :sub:`i` with i < n is 2\ :sup:`23` - 1
or -2\ :sup:`23`, at every c, c = 0 included. Because the entries are in rank
order, a survivor at the upper bound is e\ :sub:`0` and one at the lower bound
is e\ :sub:`n-1`. The sampler collects the flag from the keys of the weight
pass as they leave its first stage. A greedy token has no pass, so its SIZE
step sets the issue pointer to n - 1 and the flag is taken from the issued key
and from e\ :sub:`0` when the token is loaded. The flag is loaded with the
token, copied into the core's status at ``tok`` transfer, and sent with TOKENS.

Generator
~~~~~~~~~

The generator is xorshift32 with shifts 13, 17 and 5 (x ^= x << 13, x ^= x >>
17, x ^= x << 5, on 32 bits). It advances once per token, greedy or not, and R
is its new state. When the token's configuration has the seed-load flag, the
state is first set to the seed, or to 0x9E3779B9 when the seed is 0. Reset
sets the state to 0x9E3779B9.

Token sequence and throughput
-----------------------------

The sequencer starts a token when its hidden vector is in the buffer, its
first factor half has been handed over and the sorter is empty. It then issues
one read a cycle while the stall is low and a logit beat and a filled half are
there. After the last base word it reads the E/4 extra words. When the last
beat has left the lanes it signals the end of the token to the sorter, which
inserts what is left in the FIFOs, hands its entries to the sampler and clears
itself. The sampler works on that token while the next one is scored.

Cycles per token at V = 131,072 and E = 1,024:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Part
     - Cycles
     - Source
   * - Base beats, V/4
     - 32,768
     - one read a cycle
   * - Extra beats, E/4
     - 256
     - one read a cycle
   * - Stall while the sorter fills
     - about 1.5 K
     - three of four keys wait while the first K are inserted, plus a ramp
   * - Drain, hand-over to the sampler, clear
     - about 20
     - lane depth and sorter handshake
   * - Half hand-over
     - 0
     - see Memories

This gives about 33,140 cycles at K = 64 and 33,190 at K = 96, against the
limit of 33,500. The figure holds for keys in no particular order, as in the
workload. While every key passes the filter (keys rising through the token),
the sorter takes one candidate a cycle and a token takes about V + E cycles.
The testbench measures the figure on the full-size workload and prints it as
``FIGURE cycles_per_token``. Sampling takes up to 2K + 27 cycles and overlaps
the next token. The sampler takes a token's entries only after it has given
out the previous token, so sampling sets the token rate when ``tok_ready`` is
held low, or when tokens are scored in fewer cycles than their sampling takes
(small V at a nonzero ``TEMP``).

Memories
--------

All six macros are ``fakeram_256x128``, each behind ``sf_sram``. The macro is
16.72 x 84 um, single-port with one read or write a cycle and no write mask,
with every signal pin on one 84 um edge on M4. Its Liberty is typical only, so
its arcs take a 10% derate at every corner. Figures that rest on this view
and on the macro's abstract are estimates: the setup and hold slack of paths
to and from the macros, the power, and the static IR drop, for which each
macro is taken to draw 3 mW.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Instances
     - Use
     - Word layout
   * - ``u_factor_sram0``, ``u_factor_sram1``
     - Factor half 0
     - Word w: sram0 holds rows 4w and 4w+1, sram1 rows 4w+2 and 4w+3
   * - ``u_factor_sram2``, ``u_factor_sram3``
     - Factor half 1
     - The same
   * - ``u_extra_sram0``, ``u_extra_sram1``
     - Extra rows
     - The same, rows 0 to 1,023

A half holds 1,024 rows in 256 words. Scales are kept in flops: 32 for each
half and 32 for the extra rows, with one opened bit for each extra group.

Halves and hand-over
~~~~~~~~~~~~~~~~~~~~

The writer fills the halves alternately and can run one half ahead of the
reader. At its token start it takes the staged configuration, and it tags each
half with its word count (1 to 256), a first-half flag with the token's
configuration and a last-half flag. The sequencer ends the base phase on the
last-half flag, never on a copy of V of its own.

Each half has an owner flag. The flag passes to the reader in the same cycle as
the last write of the half enters the port register, and back to the writer in
the same cycle as the last read does. A beat for a half that the reader still
owns waits in the writer's second stage at the macros and enters the port
register in the cycle after the last read. So a half's last read and its first
new write are one cycle apart, and so are its last write and its first read.
With both gaps at one cycle, reading and writing each keep one word a cycle
and the ping-pong loses nothing. With gaps a and b the loss would be
(a + b - 2) for each pair of halves, 64 (a + b - 2) cycles a token.

Read capture
~~~~~~~~~~~~

The macro model returns X in a cycle after ``ce_in`` was low, and a read is
already under way when the registered stall rises. Every returned word is
therefore written into a two-entry read skid, whatever the stall, and the
first lane stage takes words from the skid only while the stall is low. The
logit beat and the entry index travel in a matching skid. No word is lost or
used twice at any stall pattern.

Extra rows
~~~~~~~~~~

The writer counts tokens whose factor beats are all accepted, and holds an
extra-row beat until the sequencer has finished the extra phase of every such
token. Reads and writes of the extra store therefore never meet.

Stall
-----

Each survivor FIFO holds D = 4 entries and keeps a full flag ``full_q`` that is
a register equal to "count = D". The global stall is the OR of the four flags.
It holds every stage from the read issue to the FIFO push: no read is issued,
the lane stages and the skids keep their contents, and no lane pushes. A FIFO
with count D - 1 can take one push in a cycle in which its flag is still 0,
after which the flag stops the next, so no candidate is dropped. The stall net
reaches every lane clock-gate enable, the read issue and the six macro
``ce_in`` pins through the port registers, and it cannot be pipelined: a
second cycle of latency would need D to grow by four entries for each lane
and would still leave the read in flight.

The sorter's compare-and-shift takes one candidate a cycle. The candidate
register (``cand_key_q``, ``cand_index_q``, ``cand_valid_q``) fans out to the
compare of every entry.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 36 40

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 1.0 ns (``func``), 10 ns (``shift``)
     - Everything except the register file
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - Register file and the ``pclk`` side of the crossings

The two clocks are asynchronous. Configuration crosses from ``pclk`` to
``clk`` by a four-phase request and acknowledge handshake: the register file
holds the copy stable while its request is high, and the core captures the
whole copy in the cycle after it sees the synchronized request rise. Status
crosses back by the same kind of handshake. The request, the acknowledge and
the core's configuration-wanted level are the only signals that cross, each
through a ``sf_sync``, and data words cross only as qualified holding
registers. Release 3.0 also takes the ``presetn`` pin into the core through a
``sf_sync`` of its own and delays the synchronized request by three more
stages (Memory derivative, Configuration after resets).

A holding register may change only while nothing on the other side can still
capture it. For the status copy in the core (``status_core_ready`` and
``status_tokens`` in ``u_config``) this means that it changes only while both
stages of the register file's request synchronizer and its acknowledge are
low. A core reset breaks the ordinary guarantee, which is the request staying
high until the acknowledge returns: the reset takes the request down at once,
and the synchronizer can present it for up to three more ``pclk`` edges
(30 ns). The core therefore sends no status in the 63 cycles after its reset
ends. With the reset's own 8 cycles that keeps the copy stable for at least
71 ns after the request falls, so a capture of the cut-short request reads the
old copy whole, and the next send corrects it.

Each domain has its own active-low reset. ``sf_reset`` synchronizes it with
two flops, then distributes it through two further register stages to the
leaves that reset the control flops synchronously. All other flops have no
reset, because the kit's scan flops have none; only control state is reset.

Each port group has a port-open flag, a register that is cleared in the cycle
after the synchronizer output asserts and set only one cycle after the
last leaf has released and, in the core, a configuration copy has been
captured.
It qualifies every ready and valid output of its group. On assertion the flags
fall one cycle before the leaves, so no port accepts a transfer while the
logic behind it is in reset.

Reset timing, in cycles of the domain's clock from the pin:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Cycle
   * - Synchronizer output asserts
     - 2
   * - Port-open flags fall
     - 3
   * - Leaves assert
     - 4
   * - All control flops reset (one edge with the leaf asserted)
     - 5

A reset held for 8 cycles covers this with three cycles of margin, and clears
every pipeline stage, FIFO pointer and handshake of the domain. After the pin
rises, the leaves release four cycles later. ``pready`` is first 1 after the
fifth ``pclk`` edge from the pin's rise, so an access held across the release
completes at the sixth. The ports of the core open once a configuration copy
has been captured (see the interface specification, Resets).

Modes, scan and clock gating
----------------------------

In ``func`` both clocks run at their functional periods. In ``shift``,
``scan_en`` is 1, both clocks run at 100 MHz and every chain shifts on its own
clock. Chains 0 to 14 hold ``clk`` flops and chain 15 holds ``pclk`` flops, so
no lockup latches are needed. Synchronizer flops stay off the chains, and no
chain ends on a synchronizer's first stage. The scan flops are swapped in after
the floorplan and stitched by location after the first global placement.

The chains are stitched again once the clock tree is built. The ``clk`` flops
are grouped by the leaf net on their clock pin, the groups are taken nearest
first from the west end and the flops within a group likewise, and the
sequence is cut into 15 chains of 1,097 or 1,098 flops. Each shift step then
runs between flops of one leaf, except where the chain passes from one leaf to
the next. Stitched by location alone, neighbours on a chain sat on different
branches of the tree, and the skew between branches needed a hold cell on most
SI pins (8,448 of 11,709 hold cells in the layout of run R06, see run R07). The ``pclk``
chain keeps its order, since its tree has a skew of a few ps.

Clock gating covers every pipeline stage bank, FIFO entry bank, scale bank,
sorter bank, sample buffer and write-port stage. Every gate is an
``sf_clock_gate`` with its test enable on ``scan_en``. A gate's enable is a
shallow function of registers, because the ICG's clock pin sees an earlier
clock than the flops it drives. Each enable is the OR of the bank's load
condition, its clear and its reset leaf, so that a bank that holds control
state is clocked during reset and at every clear. The sorter is one bank,
enabled by candidate valid, clear or reset; its entries choose hold, shift,
load or clear by D-side muxes.

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

The clock enters on the west edge and runs on a trunk of three buffers to the
middle of the band, where the tree starts. The clock gates are sinks of the
tree, with subtrees of their own. Each SRAM is hung on the register tree by a
buffer of its own, fed from the net two buffers above the nearest ungated
leaf. Where the macro then does not lead the registers that launch into it
by 10 ps at FF, the buffer is fed from one level higher, at most twice. Every
macro is thus clocked ahead of its registers, and its 50 ps hold time costs
few delay cells.

Hold is repaired after the tree and after global routing with a margin of
7 ps, and the ECO on the extracted wires lifts every endpoint under 8 ps,
because the sign-off has read hold about 1 ps below the flow's final report.
The block is timed flat in the chip, where hold inside a block has read 4 to
6 ps worse than the block alone, so the block keeps at least 6 ps in hand. The repairs
may add at most 8% of the cells each. A larger need points to a fault in the
tree or the chains, so the stage then fails instead of filling the core.

Most delay cells that remain serve two kinds of path (run R07):

* Port inputs. The port registers are clocked within 11 ps of the budgets'
  reference register at FF, 5 ps later on average. The input's minimum delay of 0 counts from that
  reference, which shares no clock path with the port register, so the 5%
  derate on about 210 ps of latency, the 10 ps hold uncertainty and the flop's
  hold time exceed the port buffer's delay by about 20 ps, and each input
  keeps about two delay cells. Clocking the port registers that much earlier
  would stay inside the 50 ps around the mean arrival within which the
  sign-off holds registers on port paths, but it moves the same need onto
  their outputs: the write port's pin registers already drive the next stage
  (``u_writer.spare``) through one inverter with one delay cell a bit.
* Register to register between clock gates. A register behind one gate often
  drives a register behind another through one gate or none. The derates on
  the clock paths after they part, and the 10 ps uncertainty, are larger than
  clock-to-output plus one gate.

Floorplan
---------

The macros are placed upright (R0) or mirrored about the vertical axis (MY),
never rotated: ASAP7's fins and gates run one way over the whole die, and a
turned memory could not be made even though the abstract would route.

Each macro is 84 um tall, so it spans the height of the band. The lanes that
read a macro sit next to it, which groups the macros by lane pair: the west
group holds ``u_factor_sram0``, ``u_factor_sram2`` and ``u_extra_sram0``
(rows 4w and 4w+1, lanes 0 and 1), the east group ``u_factor_sram1``,
``u_factor_sram3`` and ``u_extra_sram1`` (lanes 2 and 3). The west group is
mirrored so that its pin edges face east, towards the band, and the east group
is upright with its pins facing west.

The core height is the macro height plus a margin for the rows above and below
it, which get no taps and are blocked. The core area follows from the
synthesized cell area A and the macro area of 8,427 um2 at the starting
utilization of 53%: (A + 8,427) / 0.53. With a height of about 88 um the
width is that area divided by the height, and the die keeps an aspect between
4:1 and 5:1. At an aspect of 4 the core is about 361 x 88.6 um and needs
about 8,500 um2 of cells. ``SORT_DEPTH`` is 96, the smallest depth of the
accepted range that gives this outline with some margin (see Outline figures).
The outline is 372.06 x 90.72 um.

The outline was frozen with the RTL at run R05. From then on the floorplan
takes the die and core from the settings (``DIE_AREA`` and ``CORE_AREA``), so a
netlist change cannot move it, and utilization is a measured figure. At the
freeze the synthesized cells and the macros filled 53.0% of the core.

* The lanes, read skids and the write path's second stage sit beside the
  macro groups; the FIFOs, the stall source, the arbiter and the sorter take
  the centre of the band; the sampler and token output sit in the north centre
  below their pins, and the register file next to the APB pins.
* Logit and vector pins use the south edge, ``logit_data[31:0]`` towards the
  west lanes and ``logit_data[63:32]`` towards the east lanes.
* ``wr_data[127:0]`` lies on the north edge towards the west group and
  ``wr_data[255:128]`` towards the east group, with the token output and APB
  pins in the north centre. The write port is registered next to its pins and
  drives the macros from a second stage.
* Clocks, resets other than ``presetn``, and scan enter on the west edge.
* The grid uses M1 and M2 rails, straps on M5 and M6 and M8 and M9 for the
  block's supply pins, with M7 for signals. The macros' M4 supply pins are
  reached by M5 straps over the macros.

Outline figures
~~~~~~~~~~~~~~~

The figures below come from ``make place SORT_DEPTH=N`` on one state of the
RTL (``cat rtl/*.sv | sha256sum`` begins ``b0f51c499c36``). The cell area A is
the LEF area of the synthesized standard cells, before the scan flops are
swapped in.

* Height: the macro is 84 um tall, and 2.16 um (eight rows) are kept above and
  below it. The core has 328 rows of 0.27 um, 88.56 um in all, and the die
  adds 1.08 um on each side for the pins, 90.72 um.
* Width: the core width is (A + 8,427) / 0.53 divided by 88.56 um, rounded up
  to a site.
* Macro groups: each is 3 x 16.72 + 2 x 4.32 = 58.80 um wide, with a 4.32 um
  channel between macros for the pin escapes on M5 and M6, and a 4.32 um halo
  on its pin side. Each end of the core is thus closed to cells over 63.12 um,
  and the band for cells is the core width less 126.24 um.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SORT_DEPTH 64
     - 80
     - 96
   * - Synthesized cells
     - 46,010
     - 50,742
     - 55,870
   * - Cell area A (um2)
     - 7,373
     - 8,140
     - 8,934
   * - Core area (um2)
     - 29,813
     - 31,262
     - 32,758
   * - Core (um)
     - 336.64 x 88.56
     - 353.00 x 88.56
     - 369.90 x 88.56
   * - Die (um)
     - 338.80 x 90.72
     - 355.16 x 90.72
     - 372.06 x 90.72
   * - Die aspect
     - 3.73
     - 3.91
     - 4.10
   * - Placed cells, taps aside
     - 48,003
     - 53,298
     - 58,441

At ``SORT_DEPTH`` = 64 the cells are too few for a 4:1 die. A die of 4:1 is
362.88 um wide, so the core is 360.72 x 88.56 um (31,946 um2) and needs
A = 0.53 x 31,946 - 8,427 = 8,504 um2. Each sorter entry adds about 48 um2,
so 4:1 is reached from a depth of about 88. The depth that places nearest
53,000 cells is 80, whose die is 3.91:1; at 96 the die is 4.10:1 with about
58,400 placed cells. The outline target binds and the cell count of 53,000 is
an estimate, so we use 96.

The planned size is therefore corrected to the measured placed count at
``SORT_DEPTH`` = 96, 58,441 cells (run R02), about 10% above the first
estimate. The ceiling of 106,000 synthesized cells in the limits is not a
size target. It bounds synthesis at twice the planned count, so that
synthesis settings alone cannot fail the size check.

Vt mix
~~~~~~

Synthesis maps to LVT first, so flops, clock gates and clock buffers are LVT,
and uses SLVT where a path needs it. SLVT cells must be at most 32% of the
standard cells; ``make vt-util`` measures the share on the last stage.

Timing report of the stall and the key broadcast
------------------------------------------------

The report lists, at SS and FF from the routed design, every endpoint reached
from the four ``full_q`` registers of ``u_fifo0`` to ``u_fifo3`` and from the
candidate register of ``u_sorter``, with setup and hold slack. No exception
covers these nets. The registers are found by these names, which the RTL
keeps.

ECO 1 (release 1.1)
-------------------

Release 1.1 is release 1.0 with the saturation flag and ID revision 2. The
RTL, model and test changes are patches in ``eco/eco1/``, applied to a copy
under ``build/eco1/src``, and the layout is the release 1.0 final database
changed by ``flow/eco1.tcl``. Release 1.0's files stay as they are, and
``make`` still rebuilds and signs off the 1.0 database.

Patch logic
~~~~~~~~~~~

The logic that the change adds is written as its own module
(``eco/eco1/patch_logic.sv``) between nets of the 1.0 netlist: QN outputs of
1.0 flops, the present D nets of the flops whose next state changes
(``issue_q``, ``prdata[2]``, ``prdata[8]``, ``prdata[9]``), and ports. It is
synthesized alone, against ``eco/eco1/patch_logic.sdc``, which gives the
arrival of each tapped net in the 1.0 layout. The issue multiplexer of the
sampler ends about 800 ps after the clock edge, and the greedy flag must be
taken from it in the same cycle, so the patch is synthesized for speed. The
five new registers are ``u_sampler.saturated_pass_q``,
``u_sampler.tok_saturated_q``, ``u_config.saturated_last``,
``u_config.status_saturated`` and ``u_apb.saturated``.

The status send and the status capture are taken from the 1.0 registers
rather than from their logic: the send is the cycle in which the D input of
``status_req`` is 1 while the register is 0, and the capture likewise from
``status_ack``. Both follow from the RTL of those registers, and the
equivalence check proves the next states.

What the script does
~~~~~~~~~~~~~~~~~~~~

* Finds every object by query: registers by their RTL name, nets by the pin
  of the register or the port that they serve. A name that matches nothing
  stops the script.
* Makes the new registers as scan flops on the clock leaf net and scan-enable
  net of a 1.0 register of the same clock (``tok_index_q[0]`` for the token's
  flag, which must share its gated clock), and the patch cells between the
  tapped nets.
* Places each new cell at its nets' centre of gravity and then into the
  nearest run of fill that is wide enough. Only the fill under a new cell is
  taken out, and the rest of each gap is filled again at the end.
* Stitches each new clk flop into the nearest clk chain of those at the
  shortest length, ahead of the member where it adds least wire, and the pclk
  flop into the pclk chain. The new flop takes over the member's SI net, with
  any hold cells on it.
* Takes the wires off every net of a new cell and routes those nets again,
  with the router loading all other wires as they stand.
* Extracts, reads the parasitics back per corner, and mends hold only at the
  ends of new paths, with delay cells placed like the patch. The D and SI
  pins of every flop on a clock leaf that gained a new flop count as such
  ends, because the leaf is routed again.
* Checks that every 1.0 cell keeps its master and place, and fails on a
  moved, removed or resized cell, a DRC marker, a wiring fault, a limit
  violation, a setup miss, an end under the 8 ps hold margin, or block hold
  under the start layout's.

It may not touch any 1.0 cell other than fill, any port, pin or the outline,
or the clock tree's cells. The sign-off configuration ``sablefish_eco1``
checks this with its frozen check against the 1.0 final DEF.

Estimate of the ECO figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are estimated from their parts. The goals stay at the change
request's ceilings.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Figure
     - Parts
     - Estimate
     - Goal
   * - cells_added
     - patch logic synthesized for area 69 (for speed about 90), 5 registers,
       buffers on new long nets 0 to 5 (the new nets stay within their
       units), about three hold cells for each new flop where it joins a
       chain or a path from another leaf, 15
     - 110 to 115
     - at most 400
   * - cells_removed
     - none: the change adds logic and makes none dead; fill aside
     - 0
     - at most 50
   * - cells_moved
     - none
     - 0
     - 0
   * - nets_rerouted
     - tapped nets about 140, new nets of the patch about 100, chain nets 5,
       clock leaf and scan-enable nets 10, hold-cell nets about 30, and nets
       that the router moves to make way
     - 280 to 350
     - at most 1,000

Speed grade 1,100 MHz (release 2.0)
-----------------------------------

Release 2.0 is the release 1.1 function at 1.1 GHz, built again from
synthesis as a drop-in for the release 1.0 slot in the chip floorplan. Its
configuration and level is ``sablefish_g1100``. The sources are the copy that
``eco/eco1/apply.sh`` builds, so the RTL, testbench, model and cases are
exactly those of release 1.1. Only the synthesis target, the layout and its
settings change. A path that cannot close without an RTL change is listed
with its figure, and is not closed here.

The grade has its own files, so that the 1.0 and 1.1 builds read nothing that
it changes: the SDC pair ``constraints/g1100_func.sdc`` and
``constraints/g1100_shift.sdc``, the make include ``flow/g1100.mk``, which
sets the grade's settings over ``flow/config.mk``, the floorplan, placement
and spare-cell scripts ``flow/g1100_*.tcl``, the pin table
``flow/g1100_pins.tsv``, the design description ``design_g1100.json`` and the
sign-off configuration ``signoff/sablefish_g1100.toml``. ``make g1100``
builds it in ``build/flow/g1100``.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

``clk`` is 909 ps in the functional mode, with 30 ps of setup and 10 ps of
hold uncertainty and 5% derates, at SS for setup and at FF and SS for hold.
``pclk`` and the shift mode stay at 10 ns. The neighbours are closed at the
same grade, so each port keeps its share of the period.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Share
     - 1.0 GHz (ps)
     - Grade (ps)
   * - ``logit_*``, ``hvec_*``, each way
     - 40%
     - 400
     - 364 (363.6 rounded up)
   * - ``wr_*``
     - 50%
     - 500
     - 455 (454.5 rounded up)
   * - ``tok_*``, each way
     - 45%
     - 450
     - 409.05
   * - ``scan_in``, ``scan_out`` of ``clk`` in the functional mode
     - 50%
     - 500
     - 455
   * - APB, and scan in the shift mode
     - 50% of 10 ns
     - 5,000
     - 5,000
   * - Reset and crossing bounds (``set_max_delay``)
     - one ``clk`` period
     - 1,000
     - 909

In the shift mode the functional ports keep the grade's budgets, as in 1.0.

Path classes at 0.909 ns
~~~~~~~~~~~~~~~~~~~~~~~~

Before any new layout, the release 1.1 routed layout (run R12's database, as
make rebuilds it) was timed with the grade's SDC on its extracted wires (run
R14, ``make path-classes``). Each endpoint within 50 ps of failing goes to
the first class that its worst path fits: a port at either end, an SRAM pin,
a start in the sorter's candidate registers (key broadcast), a start in a
FIFO full flag (stall), a lane at either end, and the rest.

.. list-table::
   :header-rows: 1
   :widths: 18 26 26 30

   * - Class
     - Budget at 0.909 ns
     - 1.1 layout at 0.909 ns (R14)
     - Plan
   * - Port paths
     - 909 - 30 ps less the port's budget: 515 ps inside the block from a
       head input, 424 ps from the write port, 470 ps from ``tok_ready``,
       less the capture flop's setup time and the clock derates (below)
     - 8 endpoints fail, worst -15.3 ps (``wr_extra`` to
       ``u_writer.pin[72]``), TNS -84.5 ps
     - Synthesis at 0.909 ns and repair shorten the max path itself
       (review row G1). The port's hold cells stay.
   * - SRAM paths
     - 879 ps less the macro's clock-to-output on reads, 218 ps in its view
       and 240 ps with the SDC's 10% derate
     - none within 50 ps
     - none
   * - Key broadcast
     - 879 ps for one compare-and-shift over 96 entries
     - 1,368 of 3,997 fail, worst -35.2 ps, TNS -10,234 ps
     - Synthesis at 0.909 ns, sizing and SLVT by repair where the path needs
       it. No exception.
   * - Stall
     - 879 ps
     - none within 50 ps
     - none. No exception.
   * - Lanes
     - 879 ps
     - 90 fail, worst -46.6 ps (sorter threshold into ``s7_pass``)
     - as the broadcast
   * - Register to register
     - 879 ps
     - 30 fail, worst -70.1 ps (the ECO 1 patch logic into
       ``u_sampler.tok_saturated_q``, placed in fill apart from its unit)
     - Synthesis places the patch logic with its unit.
   * - Hold, every class
     - slack of at least 6 ps at FF, kept for flat timing in the chip
     - none fails; worst +8.2 ps (port), +8.3 ps (register to register)
     - Repair keeps 7 ps and the ECO 8 ps, as in 1.0.

A port path gets less than the table's figure. The input delay counts from
the mean clock arrival at the registers, which earns no common-path credit,
so the 5% derates on the mean latency (about 370 ps at SS) take about 37 ps,
and a capture register below the mean takes its distance from it. On trial D
of run R14, ``wr_extra`` to ``u_writer.next_half`` had 355.8 ps inside the
block instead of 424 ps. Synthesis sees ideal clocks and none of this, so
the port paths rely on repair after the tree.

Every failing class is one that synthesis at the grade's clock and repair can
close, and no class needs an exception or a macro move. The first layouts at
0.909 ns bore this out. Trial D of run R14, which has the grade's settings,
read +33.2 ps at placement, +16.5 ps after the tree and +22.6 ps at global
route, with the key broadcast at +28.6 ps and ``wr_extra`` at +50.7 ps.

Vt and sizing
~~~~~~~~~~~~~

Synthesis maps to LVT first and uses SLVT where a path needs it. Flops,
clock gates and clock buffers stay LVT, as in 1.0. The repairs after the tree
and after global routing size cells, add buffers and swap Vt. They aim at a
setup margin of 10 ps, so most of the cells that they resize (8,842 after the
tree in the first layout) lie on paths that already meet the clock. The SLVT share is measured by ``make vt-util`` (limit 32% of the cells)
and the power that it costs by the sign-off's power check (goal 65 mW).

Tree and hold cells of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade builds its tree as release 1.0 does (Clock tree and hold), with two
changes in its settings. The tree is bound to 15 ps of skew instead of 30 ps,
because skew between the branches behind clock gates sets most of the
register-to-register hold need: with the tighter bound the hold repair after
the tree added 3,453 cells instead of 4,062 (run R16). Each SRAM clock is
taken four levels above its nearest ungated leaf instead of two, because
that leaf lies 60 to 100 um from the east macros' pins and two levels left
them up to 72 ps behind their registers at FF.

The margins are those of 1.x: repair after the tree and after global routing
keeps 10 ps of setup and 7 ps of hold, and the ECO on the extracted wires
lifts every endpoint under 8 ps of hold, so that at least 6 ps remain for flat
timing in the chip after the sign-off's reading, which has come about 1 ps
below the flow's.

Hold cells by class, from ``make hold-cells``:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Class
     - 1.1 (R12)
     - Grade, first layout (R15)
     - Grade, final (R17)
   * - Scan inputs
     - 838
     - 753
     - 1,048
   * - SRAM pins
     - 309
     - 820
     - 483
   * - Port inputs
     - 859
     - 1,069
     - 845
   * - Register to register
     - 3,402
     - 4,194
     - 3,560
   * - All
     - 5,408
     - 6,837
     - 5,936

The SRAM class fell with the higher taps, and the port class, whose need
comes from the budgets' minimum delay of 0 against the mean arrival, is below
1.1's. The register-to-register class is set by the gated branches' skew
and falls with the bound; the scan-input class rises with it, because the
tighter tree has more leaves and the chains, which run leaf by leaf, cross
between leaves more often.

Floorplan and pins
~~~~~~~~~~~~~~~~~~

The grade keeps the 1.0 outline, macro groups, blockages, taps and grid
(``flow/g1100_floorplan.tcl`` runs the 1.0 floorplan script first). No class
of path at 0.909 ns runs into or out of the macros with less than 50 ps, so
there is nothing to gain from moving them.

The pin placer of the 1.0 floorplan follows the cells, so the same script on
the grade's netlist could move pins. The grade therefore takes every signal
pin's layer and box from the 1.0 final layout: ``flow/g1100_pins.tsv`` is
written from the 1.0 final DEF by ``scripts/pins_from_def.py``
(``make g1100-pins``), and ``make check-g1100-pins`` fails when the rebuilt
1.0 DEF gives another table. The supply pins come from the grid, which is the
same. The sign-off's frozen check compares ports, pins, pin order and outline
with the 1.0 final DEF.

The band's centre holds the sampler's 96-entry key buffer and its draw tree.
With the spare cells in, global routing left one horizontal gcell edge there
with its usage over its capacity in the congestion report, the flow's
criterion (run R14, trial B). Keeping more of M4's tracks moved the overflow
elsewhere (trial C), while a placement density of 0.60 instead of 0.62 spread
the centre and left none (trial D), so the grade places at 0.60. Later
layouts, with the spare flops made after the tree and the tree's tighter skew
bound, again left one edge over in the same row, at the M8 strap pair whose
via stacks cross it. Keeping all of M6's tracks, or more of M4's, did not
clear it. M2 keeps 0.15 of its tracks back instead of 0.25, which did (run
R16). The router's own last count (GRT-9010) still has a few edges over the
adjusted capacity in every layout and in release 1.0, each with free tracks.
Detailed routing of the grade ends with no violation.

Spare cells
~~~~~~~~~~~

The 1.x layout has no spare cells. The grade places 48 groups on a grid of 12
columns and 4 rows over the band between the macro groups
(``flow/g1100_spares.tcl``), after the timing-driven placement and before
repair and legalization. Each group has nine cells:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cell
     - Use
   * - ``TIELOx1``
     - ties every input of the group low
   * - ``NAND2x1``, ``NOR2x1``, ``INVx1``, ``BUFx2``
     - gates and a buffer
   * - ``AOI21x1``, ``AOI22x1``
     - AND-OR-invert
   * - ``AO22x1``
     - a 2:1 mux with the group's inverter on the select; the kit has no mux
       cell
   * - ``SDFHx1``
     - a scan flop, D, SI and SE tied low

That is 432 cells, about 0.65% of the block. Group ``g`` (``spare_gg_*``,
numbered by row from the south-west) sits at column ``c = g mod 12`` and row
``r = g div 12``. The group's tie cell is placed at
x = 64.20 + (c + 0.25) x 20.305 um and y = 1.08 + (r + 0.5) x 22.14 um, the
gates and the flop to its east in the order of the table, and legalization
moves each to the nearest free sites. The columns thus start at 69.28,
89.58, ... 292.63 um and the rows at 12.15, 34.29, 56.43 and 78.57 um.

Repair may neither size nor remove the spare gates (``set_dont_touch``). The
spare flops stay free for the tree builder, which stops on a dont-touch sink.
Each flop's clock pin joins ``clk`` before the tree is built, so the tree
puts it on an ungated leaf near it and no register clock pin is left
unclocked. Most flops sit behind the 189 clock gates, so the ungated leaves
are few, and where none is near, the tree builds a leaf for spare flops
alone. Joining the spare flops to existing leaves after the tree was tried,
but some then hung up to 150 um from their leaf, with 131 ps of clock slew
at SS (run R16).

A leaf of spare flops alone can be the one nearest to a macro's clock pin,
above which the SRAM clock step taps that macro (Clock tree and hold). The
ungated leaves nearest to the east macros lie 60 to 100 um from their pins,
and from two levels above them the macros lagged their registers by up to
72 ps at FF after the first move, so their pins took 820 delay cells (review
row G7). The grade takes each SRAM clock four levels above its leaf
(``CTS_MACRO_LEVELS`` = 4).

The spare flops stay off the scan chains, because a chain through them would
change when a later change takes a spare flop into use. The floorplan check
lists them (``--spares 'spare_*_flop'``) and checks that each is off the
chains, tied low and clocked from ``clk``, on the placed DEF in CI and on the
final DEF among the project's checks (``make check-spares``). The clock
report counts their tied SE pins apart.

A metal-only change takes a group's cells into use by taking their inputs off
the tie net and wiring them to the new logic, on the metal layers only.

Metal-only ECO 2 (release 2.1)
------------------------------

Release 2.1 is release 2.0 with three changes to its function, put into the
2.0 layout on metal and via layers only, with the grade's spare cells. Its
configuration and level is ``sablefish_g1100_eco2``. The RTL, model and test
changes are patches in ``eco/eco2/``, which ``eco/eco2/apply.sh`` applies to
the release 1.1 copy that ``eco/eco1/apply.sh`` builds (``build/eco2/src``).
The released 1.0, 1.1 and 2.0 files stay as they are.

Function
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Change
     - Behaviour from 2.1
     - RTL
   * - ``TOPK`` = 0
     - Applied as K (96), no top-k limit; 1 before. ``TOPK`` reads back as
       written and values above K are still applied as K
     - clamp ahead of ``cfg_top_k`` in ``sf_apb``, on ``pclk``
   * - ``tok_data[31]``
     - The token's SATURATED flag, held with the token while ``tok_ready``
       is 0. ``tok_data[30:18]`` stay 0 and ``STATUS.SATURATED`` is
       unchanged
     - ``u_sampler.tok_saturated_q``, loaded with ``tok_index_q`` on the
       token's gated clock
   * - ``ID[15:8]``
     - 0x03, so ``ID`` reads 0x5346_0360
     - ``REVISION`` in ``sf_apb``

Greedy decoding stays available with ``TEMP`` = 0. Only ``TEMP`` = 0 takes
the sampler's greedy path, so ``TOPK`` = 1 is greedy in its result but not in
its time. The table gives the cycles from the acceptance of a token's last
logit beat to its ``tok_valid`` at the ports, with E = 0, ``tok_ready`` at 1
and the sampler free when the sorter hands the token over. They include the
drain of the lanes and the sorter's hand-over ahead of the sampling, which
take longer when many keys pass the filter at the end of the token:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Token
     - Cycles
     - Sampling steps
   * - ``TEMP`` = 0, any ``TOPK``
     - 17 to 63
     - SIZE, then the result, with no weight pass
   * - ``TOPK`` = 1, ``TEMP`` > 0
     - 42 to 88
     - a one-entry weight pass, draw and pick
   * - ``TOPK`` = K or 0, ``TEMP`` > 0
     - 2K + 40 to 2K + 86
     - weight pass, draw and pick over K entries (2V in place of 2K below
       V = K)

The bounds follow from the RTL. With no stall the last beat is pushed into
its survivor FIFO 10 cycles after its acceptance and the sorter hands the
token over 3 cycles later. The sampler then gives the token out after 4
cycles at ``TEMP`` = 0 and after 2n + 27 cycles otherwise, for n entries.
When the four-entry FIFOs are full at the last beat, up to 58 keys are in
flight (14 in the FIFOs and 44 in up to eleven beats in the input buffer, the read
path and the lanes),
the sorter takes one a cycle, and the hand-over comes at most 46 cycles
later.

Sampling overlaps the scoring of the next token. A hand-over waits until the
sampler has given out the previous token, so when tokens are scored in fewer
cycles than their sampling takes (small V at a nonzero ``TEMP``) the time
grows beyond the table and sampling sets the token rate. Before 2.1 a
``TOPK`` of 0 took the one-entry case.

Patch in spare cells
~~~~~~~~~~~~~~~~~~~~

The patch is a netlist in the spare cell types only (``eco/eco2/patch_cells.v``),
between nets of the 2.0 layout. The ECO stage (``flow/eco2.tcl``) finds each
input and output by query, never by a net name of the synthesis:

* ``TOPK`` registers by their QN pins; ``TOPK[4:0]`` = 0 as the AND5 whose
  inputs are exactly those five QN nets.
* The load multiplexers of ``cfg_top_k[0]``, ``[5]`` and ``[6]`` as the
  drivers of their D pins, checked to be AO32 cells whose data input is the
  inverted QN of the matching ``TOPK`` bit.
* The APB decode as pin A2 of the AO21 that loads ``prdata[8]``, checked by
  its hold term, and ``PADDR[11:2]`` != 0 as the OR tree whose leaves are
  exactly the ten address port buffers.
* ``tok_saturated_q`` by its QN pin, and the port buffer of ``tok_data[31]``
  as the driver of the port's net.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - Change
     - Logic
     - Spare cells
     - Estimate
   * - ``TOPK`` = 0
     - K = 96 sets bits 6 and 5: each takes ``TOPK[b] | (QN[other] & TOPK[4:0] == 0)``
       by an AO22 on its multiplexer's data pin. Bit 0 loses its zero term by
       a rewire of the AO32's pin A2 from ``TOPK[0] | TOPK == 0`` to the
       existing ``TOPK[0]`` net
     - 2 (AO22 x 2)
     - about five groups for both APB changes
   * - ``ID`` 0x03
     - ``prdata[8]`` D | (decode & ``PADDR[11:2]`` = 0): NOR2 and AO22
     - 2 (NOR2, AO22)
     - (with the above)
   * - ``tok_data[31]``
     - QN, a spare inverter, and the port's own ``BUFx2``, whose input moves
       from the tie net to the inverter
     - 1 (INV)
     - 2 (INV and BUF)

The 2.0 netlist drives each of ``tok_data[31:18]`` through a ``BUFx2`` at its
pin from one tie cell, so the port already has a buffer, and the spare buffer
that the plan allowed for is not needed. The tie cell stays and still drives
the other 13 buffers. The AO32 that made ``TOPK[0] | TOPK == 0`` loses its
only load and stays in place with its inputs driven.

Each patch cell takes the nearest free spare of its type to the mean place of
the pins that it joins, the token's inverter first:

.. list-table::
   :header-rows: 1
   :widths: 25 25 15 35

   * - Patch cell
     - Spare
     - Group
     - Distance to its pins' mean
   * - ``tok_flag_gate`` (INV)
     - ``spare_41_invx1``
     - 41
     - 14.0 um
   * - ``applied_5_gate`` (AO22)
     - ``spare_39_ao22x1``
     - 39
     - 0.5 um
   * - ``applied_6_gate`` (AO22)
     - ``spare_40_ao22x1``
     - 40
     - 20.8 um
   * - ``id_read_gate`` (NOR2)
     - ``spare_40_nor2x1``
     - 40
     - 15.9 um
   * - ``prdata_8_gate`` (AO22)
     - ``spare_38_ao22x1``
     - 38
     - 35.5 um

Five spare gates from four groups are used, so 331 of the 336 spare gates
and all 48 spare flops stay free: 47 inverters, 47 NOR2, 45 AO22 and every
NAND2, buffer, AOI21 and AOI22.

Flag register clock
~~~~~~~~~~~~~~~~~~~

Once ``tok_saturated_q`` drives a port, its clock arrival must lie within the
port-register window, 5% of the period (45.5 ps) from the mean of the port
registers, and the frozen tree cannot move. The stage reads it on the 2.0
database and parasitics before it wires anything, and stops if it lies
outside. It lies 1.4 ps after the mean at SS and 0.9 ps before it at FF (the
stage's own timing, with the SDC's derates), so the flag drives the port
directly and no spare flop copies it.

Wiring and routing
~~~~~~~~~~~~~~~~~~

* The spare inputs leave their group's tie net for the patch nets, and the
  outputs replace the nets on the pins that they drive. Dont-touch is lifted
  from a spare only for the move.
* Every start cell must keep its master, place and orientation, and the cell
  count must not change, or the stage stops.
* Every net whose pins change (21: taps, outputs, the groups' tie nets and
  the nets that lose a pin) loses its wires. The stage writes that layout as a
  DEF.
* A second session reads the DEF, makes every other net special, with its
  wires as special wires, and routes only the 21 nets, on M2 to M5. The router
  moves neighbours of the nets that it routes, whatever their wire type, and
  held this way none can move.
* The routed nets are spliced into the DEF (``scripts/eco2_splice.py``), which
  fails if another net has wiring or a net joins other pins. A third session
  reads the result, checks DRC, antennas and wiring, extracts and times the
  paths through every changed net.

None of the 21 nets had wires above M5 in 2.0, so M6 and up stay as they
were. The frozen check of the sign-off holds M6 to M9 and V5 to V8
(``layers`` in ``signoff/sablefish_g1100_eco2.toml``), and
``scripts/gds_layers.py`` compares the 2.0 and 2.1 GDS mask by mask.

Estimate and outcome
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Estimate
     - Run R19
   * - Cells added, removed, moved, resized
     - 0
     - 0, 0, 0, 0
   * - Spare cells used
     - about five groups
     - 5 cells in 4 groups
   * - Nets routed again
     - taps, outputs and tie nets, about 20
     - 21
   * - Masks remade
     - M1 to M5 and V1 to V4 at most
     - V1, M2, V2, M3, V3, M4, V4 and M5; M1 unchanged

M5 and V4 change although no pin net is touched: three of the changed nets
(the decode, the address OR tree's output and the upper ``tok_data`` tie net)
had M5 wires in 2.0, which go with their old routing, and the router was
given M2 to M5. Holding M5 as well would need those nets' unchanged branches
kept and only the new branch routed, which was not tried.

Power recovery (release 2.2)
----------------------------

Release 2.2 is the release 2.1 function with a clock gate in front of each
macro, laid out anew at the grade's settings in the release 1.0 slot. Its
configuration and level is ``sablefish_g1100_lp``. The RTL is the 2.1 copy
with the patch set ``eco/lp/`` applied by ``eco/lp/apply.sh``
(``build/lp/src``), which may change files under ``rtl/`` only. The testbench,
model and cases are those of the 2.1 copy, and ``make check-lp-sources``
compares them byte for byte. The files that build 1.0, 1.1, 2.0 and 2.1 stay
as they are.

Macro clocks
~~~~~~~~~~~~

In 2.1 every macro clock pin runs on the free-running ``clk``, and the macro's
Liberty puts 1.345 pJ on each clock edge whether ``ce_in`` is high or not
(2.96 mW a macro at 1.1 GHz). The extra-row pair reads 256 words and takes
about 256 write beats a token, so it is idle about 98% of the workload.

* Each macro gets an ``sf_clock_gate`` (``g_port[m].u_macro_gate``) enabled by
  its own ``ce_q``, the flop that drives ``ce_in``. The gate's latch samples
  ``ce_q`` in the low phase before the edge at which the macro samples
  ``ce_in``, so the macro sees an edge in exactly the cycles in which it reads
  or writes. ``ce_in`` stays connected.
* The read data after a cycle with ``ce_in`` low was already undefined
  (Memories), so the held output changes nothing at the lanes.
* SE is on ``scan_en`` as on every other gate, so the macros are clocked in
  shift as before.

``make test-macro-gates`` simulates the workload and the stall case on the 2.2
RTL. Each macro clock pin must see one rising edge in each cycle with its
``ce_in`` high and none in the others, and the lanes must take the same words
as on the 2.1 RTL. A copy with the gate enabled one cycle late must fail.

Clock tree of the release
~~~~~~~~~~~~~~~~~~~~~~~~~

The released tree step (``flow/cts.tcl``) would reconnect each macro clock pin
to a buffer on the ungated tree and leave the gates driving nothing. An
``ICGx1`` at the pin would give an edge of about 300 ps at SS. Release 2.2 has
its own tree step, ``flow/lp_cts.tcl``:

* The macro gates come off the clock before the tree. After it, each is fed
  from the net four levels above the ungated leaf nearest to its macro's clock
  pin, and is placed with the macro's ``BUFx6f`` (``sram_clock_N``) beside the
  pin, so that the tree buffer drives the long wire and the gate drives only
  the buffer.
* The macro must lead the registers that launch into it. The lead is read at
  FF with the gate in the path. A gate whose macro leads by under 45 ps moves
  one level up, but never onto the trunk, whose nets cross the sampler's
  crowded middle (an earlier trial that took the trunk overflowed there). The
  stage fails if any lead is under 10 ps at FF after repair and legalization,
  the last moves of the stage. On the final layout ``make macro-clocks``
  reports for each macro the clock slew at TT, SS and FF, the lead at FF on
  the routed parasitics, the setup and hold slack of the gate's enable and
  the slack at the macro's input pins, and fails on a slew over 60 ps at TT,
  a lead under 10 ps or a negative slack (R24: slew 30.1 to 52.1 ps at TT,
  leads 30.6 to 40.5 ps).
* Register gates are placed at the middle of their sinks before the tree. A
  gate whose registers span more than 60 um in x is copied, one copy for each
  column of sinks of equal count (at least 16 sinks a copy). Banks that talk
  directly then hang under copies that stand side by side, and the clock path
  that the two registers do not share gets shorter. The copies have the same
  enable, test enable and clock as their gate.
* The chains are restitched after the tree, leaf by leaf, by location with
  the hold of each step between leaves priced in (``scripts/scan_order.py``).
  From the last flop taken, the candidates are the open leaves whose nearest
  flop lies within 20 um of the nearest one, and the one taken has the least
  distance plus 3 um for each ps by which the step would lack hold at FF
  beyond 2 ps. That need is the capture leaf's arrival less the launch
  leaf's, plus 5% (the SDC's derate) of the clock path that the two leaves do
  not share below their lowest common tree net. A leaf's flops are taken
  nearest first and that walk is shortened by 2-opt. The sequence is cut
  into the 15 ``clk`` chains as before. The order that the plan first gave,
  the leaves of one parent buffer together and a new group entered at a leaf
  at least 7 ps earlier, gave 46,033 um of chain wire (R22); see below.
* ``M2`` keeps 0.10 and ``M6`` all of its tracks at global route. With the
  copies' clock nets on M6, the grade's 0.15 and 0.05 left 10 gcells one or
  two tracks over capacity in the band's middle (run R21).

Hold cells by class
~~~~~~~~~~~~~~~~~~~

The target is 4,500 hold cells, a quarter fewer than 2.1's 5,936, checked by
``make hold-cell-target``. Figures are from ``make hold-cells`` on the final
layout (R19 for 2.1, R24 for 2.2; R22's figures with the first chain order
are in brackets).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Class
     - 2.1 cells (endpoints)
     - 2.2 cells (endpoints)
     - Cause in 2.2
   * - Scan inputs
     - 1,048 (746)
     - 368 (323) [304 (256)]
     - steps between leaves whose clock paths part above a gate, where the
       priced order took the nearer leaf
   * - SRAM pins
     - 483 (464)
     - 57 (57) [52 (52)]
     - the two extra macros lead by 13 and 22 ps, under the 45 ps aim
   * - Ports
     - 845 (414)
     - 891 (428) [967 (424)]
     - the budgets' minimum delay of 0, unchanged
   * - Register to register
     - 3,560 (2,767)
     - 2,401 (1,934) [2,623 (1,989)]
     - skew between gated and ungated branches, mostly capture later
   * - Reset synchronizer
     - 0
     - 1 (1)
     - one status handshake stage
   * - Total
     - 5,936
     - 3,718 [3,947]
     -

Before hold repair, the tree step writes ``hold_need.txt`` and
``hold_causes.tsv``: the endpoints under the 7 ps margin by class and, for a
sample of register endpoints, the skew and the unshared clock path on each
side. In R22, 456 of the 485 sampled register endpoints had the capture
clock later, by 7.2 ps on average, with 115 ps (launch) and 122 ps (capture)
of unshared clock. Those are the causes that the next change must take on:
the branches of the copies are still built apart, and the gated and ungated
branches are not yet built to one insertion delay.

The chain wire is 37,916 um against 35,582 um in 2.1, 6.6% more, within the
10% bound (``make chain-length``, R24). The first order, by parent groups,
gave 46,033 um (+29.4%), and two others tried with it, depth first through
the whole tree and location alone with nearest-middle entry, gave 47,565 and
41,091 um (R21). Most of the wire lies within leaves (36,113 um of the
46,033), whose flops the gate copies spread wider than in 2.1 (mean bounding
box half perimeter 18.8 um against 15.5 um), and the walk nearest first from
the leaf's middle left long returns. Entering each leaf at its nearest flop
and shortening the walk by 2-opt recovers most of it, and pricing each step
between leaves by its estimated hold need keeps the scan endpoints short of
hold before repair near the parent-group order's: 178 endpoints and 605 ps
of need against 166 and 961 ps on the same tree (R24, trial runs q1 and q0).

Power
~~~~~

The budget is 55.0 mW on the workload. 59.9 mW in 2.1 less about 5.8 mW for
the idle extra-row clocks gives 54.1 mW, and the factor macros, busy about 97%
of the workload, give about 0.3 mW more. The sign-off read 54.80 mW on the
final layout (R24; 54.83 mW on the R23 layout), with the extra macros at
0.16 mW and the factor macros at 3.06 to 3.12 mW each by their Liberty.
Figures by group and by macro are in run records R23 and R24, and the macro
figures are estimates, because the macro's Liberty is typical only.

Memory derivative (release 3.0)
--------------------------------

Release 3.0 is the release 2.2 function with three ``fakeram7_256x256`` in
place of the six ``fakeram_256x128``, at the grade's 0.909 ns in the release
1.0 slot, and with the configuration crossing mended for resets (below). Its
configuration and level is ``sablefish_g1100_wide``. The RTL is the 2.2 copy
with the patch set ``eco/wide/`` applied by ``eco/wide/apply.sh``
(``build/wide/src``). Its RTL patches may change files under ``rtl/`` only,
and ``bench.patch`` adds the testbench's checks of both resets at their
minimum lengths and of power-up (review row W4) to ``tb/sablefish_tb.sv``. The
script also adds the two simulation models of the wide macro, for the
testbench (``tb/``) and for the scan shift (``tests/scan/``). ``make
check-wide-sources`` compares the copy's testbench, model and cases with the
2.2 copy's byte for byte, apart from the two models, and requires the
testbench to be the 2.2 testbench with ``bench.patch`` applied. It names the
two models and the runs that the patch adds. The files that build 1.0 to 2.2
stay as they are.

Configuration after resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to release 2.2, with both resets at 8 cycles, a core whose reset ended
before the register file's reset had reached the crossing could capture the
pre-reset contents and open its ports before ``presetn`` rose (review row
W4). Those releases keep their RTL, and their minimum for both resets holds
``rst_n`` low until ``presetn`` has been low for 8 ``pclk`` cycles (interface
specification, Resets). In 3.0 ``u_config`` takes the ``presetn`` pin through a ``sf_sync`` of its own
(``u_apb_reset_sync``, output ``apb_live``) and captures no copy while
``apb_live`` is 0. A request that shows while it is 0 is acknowledged but not
captured, and ``cfg_wanted`` rises again after it if the core still has no
copy.

The synchronized request passes three more register stages
(``request_delay``) before the capture logic sees it, so the core captures a
copy five ``clk`` cycles after ``cfg_req`` rises instead of two. A request
raised after ``presetn`` fell therefore always reaches the capture logic after
``apb_live`` has fallen. The constraints bound the wire from each reset pin
and each crossing to one ``clk`` period (909 ps), so the request reaches its
synchronizer at most one cycle ahead of the pin. The request needs five edges
to reach the capture logic and the pin at most three to reach ``apb_live``,
one of them for metastability, which leaves one cycle to spare. The stages
delay the acknowledge by three ``clk`` cycles on each edge of the request, so
PENDING lasts six ``clk`` cycles longer than in 2.2.

The core therefore leaves its reset only on a copy that the register file
sent after leaving its own reset, or on one sent before ``presetn`` fell that
reached the capture logic while ``apb_live`` was still 1. After both resets
together, and at power-up, token 0 uses the register reset values. The status
direction is unchanged.

Macros and words
~~~~~~~~~~~~~~~~

The wide macro is 33.25 x 84 um, single-port, one read or write a cycle, no
write mask, with its 523 signal pins on one 84 um edge on M4 at 0.144 um.
Its Liberty is typical only (218 ps clock to output, 50 ps setup and hold,
25 fF on ``clk``, 1.345 pJ an edge, 128.9 uW of leakage), so its arcs take
the 10% derate of ``constraints/g1100_wide_*.sdc`` and every macro figure is
an estimate.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Instance
     - Replaces
     - Contents
   * - ``u_half0_sram``
     - ``u_factor_sram0``, ``u_factor_sram1``
     - factor half 0
   * - ``u_half1_sram``
     - ``u_factor_sram2``, ``u_factor_sram3``
     - factor half 1
   * - ``u_extra_sram``
     - ``u_extra_sram0``, ``u_extra_sram1``
     - extra rows

Word w holds rows 4w to 4w+3, row 4w+r in bits 64r+63 to 64r. Bits 127 to 0
are what the west macro of a pair held and bits 255 to 128 what the east one
held, so a write beat fills one word and one read gives one logit beat. Each
macro has its own ``ce_q``, ``we_q``, address and 256-bit write data
registers and its own ``sf_clock_gate`` on ``ce_q``, as each macro had in
2.2. The read hold register, the stall on ``ce_in`` and the undefined output
after a cycle with ``ce_in`` low stay as they are. The word of
``u_half1_sram`` or ``u_extra_sram`` is selected first (``east_row``), and the
final select takes ``u_half0_sram``'s word or that one. ``east_row`` is kept
as a net of its own: synthesis otherwise merges both selects into one AO222 a
bit beside the east macros, and every read bit of ``u_half0_sram`` crosses the
band (run R26).

Floorplan
~~~~~~~~~

The outline and pins are those of release 1.0, and so is the box of the
rows, x 64.206 to 307.854 um, which the frozen outline holds
(``ROW_BOX``). ``flow/wide_floorplan.tcl`` cuts every row to that box,
finds the macros by query and turns the pin edge of each to the band:

* ``u_half0_sram`` at the west end, mirrored, pins facing east, placed
  against the rows' west end with its halo (x 26.64 to 59.89 um), so that
  its pins stay next to the band. The 25.5 um between it and the die's
  edge hold no rows and carry only the west port wires.
* ``u_half1_sram`` at the east end, upright, pins facing west.
* ``u_extra_sram`` outside it, upright, its pins facing the back of
  ``u_half1_sram`` across a 4.32 um channel. Its 523 pin nets cross
  ``u_half1_sram`` on M6, whose 1,312 tracks over the macro leave about
  1,125 free of the supply straps (46% used).
* The channel and the halo on the band side are 4.32 um, as in 2.2. The
  523 pins take every third M4 track of the edge (0.144 um) and their nets
  rise to M6 in the channel, whose 90 M5 tracks carry only the short jogs
  between; on the main run the channel's M4 and M6 tracks are at most 30.5%
  and 51.7% used (R26). Above and below the macros 2.16 um stay free.
  The band runs from 64.21 to 295.84 um, 12 um narrower than in 2.2.
* A clock row above ``u_half1_sram``, clear of the macro grid's 1 um halo,
  continues the band's top row from 295.81 um to the rows' east end at
  307.854 um, whose rails are its only supply there. Its east end holds a
  tap, ``u_extra_sram``'s clock gate and its clock buffer, 31.2 um from the
  pin (review row W3). The rest of the row stays blocked.
* Bus rows: 24 rows at the south and at the north edge of x 90 to 250 um are
  kept free while the logic is placed and then fenced for the write and read
  buses' buffers (review row W2).

The plan placed lanes 0 and 1 with their capture registers at the west end
and lanes 2 and 3 at the east end, and weighed the lanes at the centre
against it. Both routed at global route with no overflow, the first with the
better slack and less congestion. Left to placement, the lanes went east
beside the capture registers, with the sorter and sampler west of them, and
that routed with 11% less wire, 27% fewer hold cells and 1.2 mW less power
than the plan's floorplan, so the release keeps it (``LANE_PLACEMENT =
free``, run R26). The outer macro's clock row and the bus rows are as above
in every case.

Note that the sign-off's frozen check reads the outline as the die and the
core, and takes the core as the box of the rows. The floorplans of R26 and
R27 put ``u_half0_sram`` at the die's west edge, with rows from 38.664 um and
the clock row next to the pin up to 337.716 um, which that check counts as a
changed core. The release keeps release 1.0's box instead (R29): the rows
lose the 25.5 um west of 64.206 um, and the clock row ends 29 um short of
the pin.

Clock tree
~~~~~~~~~~

``flow/wide_cts.tcl`` is the tree step of 2.2 with three gated macros. Each
gate is fed from the net four levels above the ungated leaf nearest to its
macro's clock pin, with the macro's ``BUFx6f`` beside the pin (in the clock
row for ``u_extra_sram``), and the stage fails if a macro leads its input
registers by under 10 ps at FF after the last move. The branch step below
can move a register gate up beside a macro's tap, so that the gate's
registers arrive with the macro. A move that leaves a macro under the 45 ps
lead aim (``CTS_MACRO_LEAD_AIM``) and below its lead before the move is
undone. On the release layout (R34) the macros lead by 27.1 ps
(``u_extra_sram``), 88.9 ps (``u_half0_sram``) and 30.8 ps (``u_half1_sram``)
at FF, and the input paths keep at least +303.9 ps of setup at the macro
pins at SS.

The tree builder clusters registers up to 60 um across
(``CTS_CLUSTER_DIAMETER``). With its own bound it gave the release 1.0 rows
1,133 small leaf clusters, 30 ps more insertion delay and longer clock paths
below the point where two registers' paths part, and the 5% derate on those
paths raised the hold need of short register paths enough to cost 4,629
hold cells (R29). The bound of 60 um gave 850 leaves and 2,910 hold cells
with the grade's 15 ps skew bound.

The tree builder's bound on all skew is 8 ps for release 3.0, where the
grade and 2.2 take 15 ps. The builder balances the branches behind the
register gates against the rest of the tree only within that bound: at 15 ps
the sorter's and sampler's large branches came out 8 to 9 ps late and many
small branches 9 to 12 ps early. At 8 ps it built 1,169 leaves, 357.5 to
368.5 ps of insertion delay and 11.0 ps of tree skew, and the hold cells fell
to 2,798 (R31). Bounds of 5 and 6 ps gave the same tree. On the placement
of the RTL with the reset mend the same settings build 809 leaves of up to
64 registers, 346.7 to 359.6 ps of insertion delay and 12.8 ps of tree skew
(R33, R34). Leaves bounded to 25 registers gave 1,157 leaves, but a worst
branch of 13.6 ps at global route (R33).

The register branches are brought to one insertion delay after the tree.
Each branch, a register gate or an ungated leaf buffer, is compared with
the mean clock arrival of all registers at FF, weighted by their number, on
a sample of 24 of its registers. A branch more than 5 ps late moves its gate
one level up (never onto the trunk), one as early gets a ``BUFx2`` ahead of
it, and the change is undone if it leaves the branch further off. ``make
branch-latency`` reports every branch on the final layout. On the release
layout (R34) 35 of 219 branches lie more than 5 ps from the mean of all
registers at FF. The worst, 7.7 ps late, is the write-data gate of
``u_extra_sram``'s port, which stays below the tap to keep that macro's
lead, and the ungated registers are 0.5 ps late. The ``BUFx2`` adds about 12
ps, too much for a branch 5 to 7 ps off, so those stay. On the tree of 15 ps
(R29) the step had delayed 98 branches and left 106 over 5 ps, the worst
12.2 ps.

The chains are ordered as in 2.2 (``scripts/scan_order.py``), leaf by leaf
with the hold need of each step between leaves priced in. The tree of this
placement has fewer, larger leaves, so the chains change leaf less often.
With 2.2's settings (candidate leaves within 20 um, 3 um for each ps of
need) they came out 12.6% under 2.2's wire (R33), outside the 10% target.
Release 3.0 takes candidates within 40 um and prices each ps at 20 um
(``flow/wide.mk``). The chains then hold 36,449 um, 3.9% under 2.2's
37,915.5 um, the estimated need of the steps falls from 1,353 to 1,012 ps,
and the scan inputs take 129 hold cells instead of 235 (R34).

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The grid is that of 2.2 (``flow/pdn.tcl``): the macro grid's M5 straps at
2.7 um reach the wide macro's M4 supply stripes and join the core's M6 and
M8 straps. The limits allow 6.6 mW of access a wide macro, twice the
256 x 128's 3.3 mW, since an access reads or writes twice the bits. ``make
ir-near-macros`` reads the sign-off's voltage maps and gives the drop within
20 um of each macro with its worst instance and that instance's distance from
the macro.

Budgets and targets
~~~~~~~~~~~~~~~~~~~

The grade's budgets hold: 0.909 ns at SS with 5% OCV and the same
uncertainties, hold at FF with 6 ps kept for flat chip timing, the port
budgets as shares of the period, at most 106,000 cells, SLVT at most 32% of
cells, 3% drop, the throughput bound and the 1.0 outline. Power is at most
52.5 mW on the workload: 2.2's 54.80 mW, less about 2 x 2.87 mW of clock-pin
energy on the factor halves, 0.03 mW on the extra rows and 0.39 mW of
leakage for three macros fewer, plus about 2.2 mW for the buses that now
cross the band, gives about 50.8 mW (review row W1). The project's own
targets are at most 4,000 hold cells with cells and endpoints per class,
at most 45 ps of clock slew at each macro pin at TT, the 48 spare groups of
the grade, the grade's port-register skew, the stall and broadcast report at
SS and FF, and chain wire within 10% of 2.2's 37,915.5 um.

Hold cells by class
~~~~~~~~~~~~~~~~~~~

From ``make hold-cells`` on the final layouts (R24 for 2.2, R34 for 3.0):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Class
     - 2.2 cells (endpoints)
     - 3.0 cells (endpoints)
     - Change
   * - Scan inputs
     - 368 (323)
     - 129 (125)
     - the chain order's price of 20 um a ps (235 at 3 um, R33)
   * - SRAM pins
     - 57 (57)
     - 372 (372)
     - the macros lead by 27.1 to 88.9 ps (none at 73.8 to 112.6 ps, R31)
   * - Ports
     - 891 (428)
     - 874 (416)
     - the budgets' minimum delay of 0 as in 2.2
   * - Register to register
     - 2,401 (1,934)
     - 2,292 (2,081)
     - clusters at most 60 um across and the branches at one insertion
       delay: 1,507 (1,282) on the tree of 1,169 leaves (R31), 1,725 (1,464)
       with the 15 ps bound (R29), 3,279 (2,534) with the builder's own
       cluster bound (R29a)
   * - Reset synchronizer
     - 1 (1)
     - 1 (1)
     -
   * - Total
     - 3,718
     - 3,668
     -
