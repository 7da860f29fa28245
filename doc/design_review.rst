Design review
=============

The plan was reviewed against the requirements before the RTL was written, by
working concrete cases through it. A second reading of the plan added the cases
S1 to S6. Each row gives the failing case, its severity, what the
specification now says, and the testbench run or flow run that covers it. The
runs are the plusargs of the testbench (``+test=NAME``) and the records in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A read is in flight when the registered stall rises. The capture
       register is loaded again and the word before it is lost, so a logit
       beat meets the rows of the next word.
     - high
     - Every returned word goes into a two-entry read skid whatever the stall,
       and the first lane stage takes from the skid only while the stall is
       low (Read capture).
     - ``stalls``, ``ascending``
   * - R2
     - The sorter's clock gate opened only on a valid candidate, so its valid
       bits were never reset or cleared. The next token was filtered against
       the last token's K-th key.
     - high
     - The sorter's gate enable includes its clear and its reset leaf. At each
       token end the entries go to the sampler and the sorter is cleared, so
       the threshold is pass-all before the next token's first key.
     - ``ascending`` (second token below the first's K-th key), four-state run
   * - R3
     - Ready outputs were qualified by the reset synchronizer, which comes
       before the reset tree, so a beat offered as reset ended was taken by a
       FIFO still in reset.
     - high
     - Port-open flags rise one cycle after the last leaf releases and, in the
       core, after the configuration has been applied.
     - ``reset_core``, ``reset_apb``, ``reset_both``
   * - R4
     - The writer runs up to a half ahead of the sequencer, so a new V reached
       them at different tokens and every later token was out of step.
     - high
     - The writer takes the whole configuration at its own token start and
       passes it on with the token's halves. The base phase ends on the
       last-half flag.
     - ``config``
   * - R5
     - Extra-row writes took effect at a token that depended on the stall
       history.
     - medium
     - An extra-row beat waits until the extra phases of all tokens whose
       factor beats were accepted before it are finished.
     - ``extra_order``
   * - R6
     - Upright macros in a core of 88 um height need about 7,990 um2 of cells
       for a 4:1 outline at 53%.
     - medium
     - Upright macros are now the plan (S1). ``SORT_DEPTH`` and the outline
       are set from the first synthesis; the macros' pin access and supply
       connection are routed in the planned outline before the outline is
       frozen.
     - trial route record in ``runs/``
   * - S1
     - Macros turned by 90 degrees have gates at right angles to the standard
       cells', which a FinFET process cannot make, although the abstract
       places and routes.
     - high
     - Macros are placed only unrotated or mirrored, in two upright groups of
       three at the ends of the band. The floorplan check fails on any
       rotation.
     - floorplan check in CI
   * - S2
     - A configuration that lands between the writer's token start and the
       sequencer's made one token use the old V and E with the new
       temperature.
     - high
     - The staged configuration is applied only at the writer's token start,
       and the sequencer, lanes and sampler use the copy that travels with the
       token.
     - ``config``
   * - S3
     - On reset assertion in mid-traffic, a FIFO held in reset reads as empty
       and its ready is still open for a cycle, so a beat is counted as taken
       and dropped.
     - high
     - The port-open flags fall one cycle after the synchronizer output, one
       cycle before any leaf asserts.
     - ``reset_core``, ``reset_both``
   * - S4
     - A core reset alone dropped an acknowledged configuration, and the
       register file did not send it again, so the core ran with the reset V
       and the token hung.
     - high
     - After a core reset the core asks for the configuration and opens its
       ports only after applying it. After an APB reset alone the register
       file transfers its reset values.
     - ``reset_core``, ``reset_apb``
   * - S5
     - Reloading the whole configuration also reloaded the seed, so a change
       of temperature restarted the generator.
     - medium
     - A seed-load flag travels with the configuration and is set only by a
       write to ``SEED`` since the last transfer.
     - ``config``
   * - S6
     - With two halves and gaps a and b between a half's last read and first
       write and between its last write and first read, a token loses
       64 (a + b - 2) cycles. At a = b = 3 this broke the cycle budget.
     - medium
     - Both gaps are one cycle: the owner flag moves in the same cycle as the
       last access enters the port register, and a waiting write beat is held
       at the macros. The sampler overlaps the next token.
     - ``workload`` (``FIGURE cycles_per_token``)
