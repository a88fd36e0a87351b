.. ---------------------------------------------------------------------------
.. power-01.rst : first idle-to-full power figure of the routed block
.. ---------------------------------------------------------------------------

=====================================================
power-01: idle-to-full standard-cell power
=====================================================

Run: ``scripts/idle_power.sh`` on build/flow/final.odb and final.v of
route-02, with the sign-off's extraction at slow_1p08V_125C and the kit
Liberty of that corner, four threads. It took 6 min 39 s from a clean work
folder (5 min 40 s of it building the netlist simulation) and 75 s with the
build kept.

The workload runs twice on the routed netlist with the kit's cell models
and the behavioural scan flops, and passes both times (550 of 550 records).
The first run gives the windows, and the second counts every net's toggles
and high time inside them::

    FIGURE full_start_ns 30941
    FIGURE full_end_ns 111845
    FIGURE idle_start_ns 129356
    FIGURE idle_end_ns 134356

All 129,724 nets of the netlist were matched to the database (431,136 cell
pins). The 838 drivers without parasitics are all outputs without loads.

Clocks in the power run
=======================

A first power step read the functional constraints whole. OpenSTA then
holds every pin of a clock network at its clock's full rate and ignores the
activity set on the pin, so the stopped lane clocks were counted as
running: with test activities the clock group stayed at 10.4 mW in both
windows. Deleting the clocks after the constraints crashed OpenSTA on the
reference-pin input delays, and a stopped clock sense did not shrink the
clock network. The power step now takes only the port drivers, loads and
case analysis from the constraints, so that every pin, the clock tree's
included, carries its simulated activity.

Results
=======

The idle figure misses the specification's limit.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Full load
     - Idle
   * - Internal
     - 81.76
     - 14.41
   * - Switching
     - 33.86
     - 3.78
   * - Leakage
     - 0.13
     - 0.13
   * - Total, standard cells
     - 115.75
     - 18.32
   * - Clock buffers at the top level (sg13g2_buf_16)
     - 54.29
     - 9.59
   * - Each lane
     - 10.1 to 10.7
     - 0.02
   * - u_sched
     - 4.66
     - 3.84
   * - u_port
     - 4.79
     - 2.37
   * - u_res
     - 1.87
     - 1.34

::

    IDLE_POWER corner slow_1p08V_125C
    IDLE_POWER full_mw 115.746
    IDLE_POWER idle_mw 18.322
    IDLE_POWER ratio 0.1583 limit 0.1500
    IDLE_POWER FAIL

The lane gates work, and the lanes fall to 0.02 mW each. More than half of
the idle power is the ungated part of the clock tree, which CTS built from
sg13g2_buf_16 cells. The rest is the scheduler, the port input registers
(which still see the testbench's counter on mem_rd_data while
mem_rd_valid is low) and the host side of the results path.

The same run at typ_1p20V_25C gives 143.3 mW at full load, against 142.1 mW
of standard-cell power in the sign-off's own power check at that corner
(182.2 mW less 40.0 mW of SRAMs). The ratio there is 0.159.

Not checked
===========

The activity comes from a zero-delay simulation, so glitches are not
counted, and the routed block still misses setup by up to 34.85 ns
(signoff-01), which the simulation does not see. SRAM power is left out, as
the target asks.

Route-03
========

The same script on the routed block of runs record route-03 (the
restructured framers, the trunk and branch trees of flow/cts.tcl), with
the sign-off's extraction at slow_1p08V_125C, meets the limit::

    IDLE_POWER full_mw 118.046
    IDLE_POWER idle_mw 16.504
    IDLE_POWER ratio 0.1398 limit 0.1500
    IDLE_POWER PASS

It took 607 s from a clean work folder.
