.. ---------------------------------------------------------------------------
.. README.rst
.. Table of layout runs
.. ---------------------------------------------------------------------------

==========
Runs table
==========

Every layout run that decided something is listed below, failed ones too. Timing is
the slow corner (SS) on placement parasitics with ideal clocks, mode func, unless the
row says otherwise. Overflow is the global-route estimate where one was made. No run
has reached detailed routing, so no DRC count exists yet.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 9 9 8 12 10 16

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - Area
     - Source
   * - part-rtl-1
     - che_part
     - placement
     - -83.6
     - -1.65
     - +30
     - 3,943 tracks
     - 326.1 x 207.4 um, 157,223 cells
     - RTL between commits f999798 and 2414020, N_LANES = 2
   * - top-place-1
     - nefta_che
     - placement
     - -528.9
     - -106.8
     - +46.1
     - not run
     - 728.4 x 439.8 um, 18,485 cells
     - ``top_first_placement.rst``
   * - part-rtl-2
     - che_part
     - placement
     - -55.2
     - -0.54
     - +20.9
     - not run
     - 232.8 x 205.2 um, 104,154 cells
     - RTL of commit de62f18 (N_LANES = 1)
