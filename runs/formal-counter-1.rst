formal-counter-1: proof of the register port's event counters
==============================================================

The mutant check of the top's sign-off keeps one survivor in the counters
(run ``gbe_top_final`` of ``recovery-1``, survivor 24): bit 25 of
``value + 1'b1`` in ``top_csr_counter`` stuck at 0, in ``u_rows``. The
bench cannot reach it, since it needs 2^25 accepted rows, and no proof of
the counters had been run.

Check
-----

``make formal`` has a third task, ``counter``, that proves the counter
rules of the interface document (section Register port) on
``top_csr_counter`` for every count, by k-induction at depth 2: reset gives
0, a write clears, an event adds one and the count wraps at 2^32, and a
counter cleared in the cycle in which it counts an event reads 1
afterwards. The rules are in ``formal/counter_rules.sv``, bound to every
instance of the module; the four counters (ROWS, SPILLS, GROUPS, QUERIES)
are instances of it. The make rule now passes only when all three tasks
report PASS.

Runs
----

On 2026-12-26, in the working copy, ``make formal`` and twice with
``FORMAL_RTL`` set to a copy of ``rtl/`` with one line changed in
``top_csr_counter.sv``:

.. list-table::
   :header-rows: 1

   * - RTL
     - Counter task
     - make formal
   * - as committed
     - DONE (PASS, rc=0), successful proof by k-induction
     - PASS, 23 s
   * - survivor 24: ``value <= (value + 1'b1) & ~32'h0200_0000;``
     - DONE (FAIL, rc=2), basecase fails at the increment rule
     - FAIL (exit 1)
   * - event of the clearing cycle lost: ``value <= '0;`` on a clear
     - DONE (FAIL, rc=2), basecase fails at the clear rule
     - FAIL (exit 1)

What it does not do
-------------------

The proof is the project's own check. The sign-off command's mutant check
does not read it, so survivor 24 still counts there as a survivor, and the
mutant percentages of the sign-off runs are unchanged. At depth 2 the proof
starts from any state of the counter, not only from states reachable after
reset, which is the stronger claim.
