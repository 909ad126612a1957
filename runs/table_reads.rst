Table reads past the end in the window unit
============================================

The window unit reads three constant tables of the package by pass number:
the first and last window row of each pass, and the last-use cycle of each
window row for each last pass. The pass of the operand cycle and the current
region's last pass are 3-bit fields, but the tables held six passes, so a
pass of 6 or 7 read past their end. With eight lanes a region has six passes,
and a value read for pass 6 or 7 is never used, so the bench could not see
it. The RTL still left those values open. The equivalence reference carried
an x there, and the step ran with the golden x as don't-care, which lets the
netlist take any value at such a point. The reference findings of the frozen
RTL were an x on a constant and an x on an index at the top, and four reads
that can pass the end of a table, at the pass-table reads of ``trk_window``
(the lines are kept with the tool notes in ``tools/``).

The lanes' ``window_row`` findings of the last CI run came from an earlier
version of the lane and no longer appear on the frozen RTL.

The pass tables now have eight entries, one for every 3-bit pass number
(``PASS_ENTRIES``), and the entries after the last pass are zero, as those
between the last pass and ``MAX_PASSES`` already were. Entries 0 to 5 are
unchanged. The last-use read in ``trk_window`` first selects the 16 entries
of the region's last pass and then the entry of the window row. With one
combined index the reference still reported a read past the end for the
lower eight rows, whose row bit 3 is a constant, although that index stops
at entry 119 of 128. Every value that the design reaches reads exactly the
entry that it read before.

The equivalence step now always proves with the golden x free, and it stops
before the proof on a finding of an x, z, undriven net or open case. One
``x Const`` finding remains. The reference writer gives it for the unused
default of a choice between branches that exclude each other, in the state
machines of the ring, ingest and MBIST units, whose text holds no x. It is
left to the proof, which would fail if any input could reach it.
``make equiv-x-bad`` copies the RTL with the pass tables cut back to six
entries, and the step stopped there on its findings, as it must
(``build/h5/equiv_x_bad.log``).

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen RTL
     - Eight-entry tables
   * - x findings
     - 2
     - 1
   * - Reads that can pass an end
     - 4
     - 0
   * - Cells after synthesis
     - 38,053
     - 38,032
   * - Registers
     - 7,030
     - 7,030
   * - ``u_window`` cells
     - 14,950
     - 14,772
   * - Slack estimate at 7.30 ns
     - 0.09 ns
     - 0.07 ns
   * - Synthesized netlist against the RTL, golden x free
     - inconclusive after 1,168 s, suspect in ``u_window``
     - equivalent after 48 s
   * - Bench figures
     - 48 cycles a region, latency 10 cycles
     - the same, 16 of 16 runs and 3 of 3 coverage items passed

The new RTL was synthesized on two cores into ``build/h5/flow``, and the
frozen RTL on two cores gave the freeze figure of 38,053 cells again
(``build/h5/headtree``). Both proofs of a synthesized netlist ran by hand,
because the make step needs a placed layout: the freeze netlist in
``build/h5/eq_before_free`` and the new one in ``build/h5/eq_synth``. The
frozen bench figures are those of the sign-off record, and the new ones are
from ``build/h5/so_bench``.

The layout was not rebuilt from the new netlist, so the proof of the placed
netlist, the timing and the power of this change are still open. Mutants were
not run on it.
