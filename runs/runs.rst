.. ---------------------------------------------------------------------------
.. runs.rst : table of implementation runs
.. ---------------------------------------------------------------------------

====
Runs
====

The table below lists every run of the flow on the block. No run has been
made yet, because the RTL of the block is not complete.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - none
     -
     -
     -
     -
     -
     -
     -
