Early sign-off of the constraints
=================================

Both levels' SDC files were read by the early sign-off run on their placed
databases, in func and shift, at every corner.

``bsf_channel`` with the project's configuration::

   PASS  constrained  19 of 19 items passed, 72 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, lnk_rst_n
   PASS  exceptions   3 of 3 items passed, 72 s
   PASS  sdc          21 of 21 items passed, 73 s
   SIGNOFF PARTIAL bsf_channel (not signed off): 5 passed

``bsf_top`` with the project's configuration::

   PASS  constrained  19 of 19 items passed, 81 s
   PASS  exceptions   3 of 3 items passed, 80 s
   FAIL  sdc          23 of 25 items passed, 83 s
           fail input_delay/shift: ing_cfg, ing_data[0], ing_data[100] and 257 more: no [[timing.port]] gives input_ns

The locked port budgets hold in func only, so no entry covers the shift
mode, in which the SDC keeps the func budgets for the ingest, status and link
ports and half of the 10 ns period for the position sample. With shift
entries of those values added in a scratch copy of the configuration, the
top reads ``PASS sdc 25 of 25`` and ``SIGNOFF PARTIAL``. The project's
configuration now states those shift budgets, and the top's early run on the
same database reads ``SIGNOFF PARTIAL`` with all five groups passed. The first
channel run failed the same way on every port until its configuration named
the partition's budgets, driver and load.

.. list-table::
   :header-rows: 1

   * - level
     - lock
     - placement (taps)
     - constrained
     - exceptions
     - sdc
   * - bsf_channel
     - pass
     - pass
     - pass
     - pass
     - pass
   * - bsf_top
     - pass
     - pass
     - pass
     - pass
     - pass, once shift port entries were stated

The whole run (slack with the tree, crossings, clocks) has not been made,
since neither level is routed.
