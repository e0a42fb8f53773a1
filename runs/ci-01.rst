ci-01: first landing check
==========================

``bash .ci/run`` on a clean clone of commit e6a731c with an empty HOME took
1,306 s. Sign-off of lock, design, bench and mutants passed (283 s), the
flow through global placement passed its own checks (921 s), and the
floorplan check and its planted fault behaved. Early sign-off on the placed
database failed:

.. code-block:: text

   FAIL  sdc          11 of 21 items passed, 91 s
     fail derate/func: fakeram_256x64 -early -cell_check, fakeregfile_64x64
          -early -cell_check: the derate helps, by 10%
     fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more:
          no [[timing.port]] gives input_ns
     fail driver/func: core_clk, core_rst_n, mgmt_clk and 9 more: driven by
          BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver

The locked limits give budgets for the record, output and event ports in
functional mode only. The configuration now adds entries for the scan
ports, ``rec_ready``, the clock and reset pins, and every port in shift
mode. The early derate of 0.90 on the macros' timing checks shortened their
hold requirement; it was removed, and the late one of 1.10 stays. The same
run also noted a false hold path inside one clock: the synchronizer
exceptions named every clock as start, which took in each synchronizer's
own-domain reset term. They now start from the other clock only.

With those changes early sign-off on the same database passed lock,
placement, exceptions, constrained and sdc (21 of 21 items).
