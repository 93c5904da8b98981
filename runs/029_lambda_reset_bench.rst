Run 029: the lambda table after reset
=====================================

A one-line fault in ``rtl/cfg_regs.sv`` that leaves the lambda table out of
the reset (``lambda_q[e] <= '0;`` replaced by an empty statement, kept in
``tests/cases/lambda_reset_kept.sed``) passed every test of ``make ci`` at
commit ``59aaced``. The specification and the interface document state that
a reset leaves the lambda table at zero. This run adds the bench that shows
the fault at the ports of ``brocket_rdoq`` and puts it in CI; the RTL is
unchanged.

Why the design's bench passes the fault
---------------------------------------

The design's bench (``make bench``) built on a copy of the RTL with the
fault passed 12 of 12 runs. Its reset test sends TUs with the scales at
their reset value of zero, where every level and cost is zero whatever the
lambda, and then loads every table, the lambda table included, before the
next TU. No TU with a nonzero scale meets a lambda table that was not
loaded since the last reset.

The bench
---------

``tests/reset_tables_tb.sv`` runs one set of 24 TUs (six of each size, QP
20 to 43, lambda entries 0 to 15 in turn, realistic coefficients) three
times, and checks every level beat and TU cost against the model:

1. after the first reset, with the scales, the rates and the last-position
   and flag rates loaded but no lambda packet;
2. after a lambda packet with the realistic lambdas (256 and up);
3. after a second reset of the minimum length (four edges), with the scales
   and the last-position and flag rates loaded again, and neither a lambda
   packet nor the rate table.

Run 3 expects lambda zero. The bench fails unless the model used lambda
zero in runs 1 and 3 and a loaded lambda in run 2 on every TU, and unless
runs 2 and 3 expect different costs and different levels on at least one
TU, so that a table kept through reset cannot give run 3's expected
outputs.

Results (``make reset-tables``, ``make reset-tables-fault``, commit
``c7320d0``):

.. code-block:: text

   RTL, three lanes, seeds 1 and 2: RESET TABLES PASS
     runs 2 and 3: 24 of 24 TUs differ in cost, 10 in levels
     sum of the TU costs (seed 1): run 1 1559117, run 2 9763674, run 3 1559117
   RTL, four lanes, seeds 1 and 2: RESET TABLES PASS (the same figures)
   RTL with the fault, three lanes, seed 1: RESET TABLES FAIL
     6120 level beats (468 wrong), 72 cost words (24 wrong)
     ERROR [cycle 11449] TU 48 (lambda 0): cost_status 0 cost 3933, expected status 0 cost 3116
   RTL, zeros loaded as the lambdas in run 2 (+lambda_zero): RESET TABLES FAIL
     runs 2 and 3 expect the same costs or levels, so the run cannot show a
     lambda table kept through reset

Every error on the faulty RTL falls in run 3 (TUs 48 to 71): all 24 costs
and 468 of its 2,040 level beats. Run 1 passes on it, since Verilator
starts the table at zero; the bench does not run from a random start, so
it shows the fault through the second reset only.

``make ci`` runs ``reset-tables-fault`` and the bench at three lanes with
the RTL group, and the bench at four lanes after the derivative's design
and bench, on its RTL copy.

CI
--

``.ci/run`` passed in 412 s (``make ci``, every step) in a fresh clone of
``c7320d0`` with an empty home and an empty build folder; its log shows
``reset-tables-fault: both faults were found`` and both benches passing at
three and four lanes with the figures above.

In that clone, with the fault applied to ``rtl/cfg_regs.sv`` itself,
``make reset-tables-3`` stopped with an error: both seeds failed (seed 1:
468 level beats and 24 costs wrong; seed 2: 411 and 24). The layouts and
sign-off figures of run 028 are unchanged, since no RTL changed.
