.. ---------------------------------------------------------------------------
.. top_spine_route.rst
.. Top routed on a spine sized from its crossing nets
.. ---------------------------------------------------------------------------

===================================================
Top: spine sized from its crossings, first closure
===================================================

1. Cause
========

* At 25.11 um the spine did not route: global routing left 133,000 tracks
  of overflow. Up to 1,310 nets cross one vertical cut of the spine
  (x = 340 um on the placed top), against about 1,160 horizontal tracks.
* Sign-off on a trial 48.6 um spine found, besides: a bare port
  (``re_req_ready``, its buffer taken out by repair), the reset bound
  ``set_max_delay -from rst_n`` also binding the test-mode bypass to every
  register in shift mode, 751 of the 1,605 M7 port lines narrowed to the
  plain width in the pin bands (slew), weak partition output drivers, and
  partition views read under wrong names.

2. Fix
======

* Spine height from the crossing count: M2, M4 and M6 give 46.2 horizontal
  tracks per um after the 25% routing reserve and the M6 straps; the
  crossing nets may take 55%: 1,400 / 0.55 / 46.2 = 55.1 um, 204 rows,
  55.08 um. ``make top-check`` now counts the crossings (``spine_crossings``)
  and fails above 55%.
* Views from the routed partition, ``build/che_part/views/che_part_{SS,TT,FF}.lib``;
  ``top-part-views`` removed.
* A kept buffer at every switching port (``port_buffers.tcl``).
* M7 pins every third track. The port lines stay at the plain width (see
  Results), so their slew stays open.
* Partition output ports buffered with BUFx6f.
* ``rst_n`` bounded to the synchronisers only; in shift mode it is timed
  from the tester. Scan exception ``-through`` the partitions' ``scan_in``
  pins, which matches at the top and in flat timing.
* Hold margin 20 ps at both corners; setup repair closes reachable ends.

3. Results
==========

Die 961.632 x 474.120 um (partition 239.328 x 207.36 um, spine 55.08 um).
RTL from the working tree between commits fa08b7c and 023229e (the
partition without the part-select rewrite of 1be5e67). M7 port lines at the
plain width: the kit's M7 takes 0.032 or 0.16 um, and a 0.16 um trial
(pins every fourth track) still had 13,000 violations after 25 minutes of
detailed routing and was stopped.

.. table:: Sign-off ``--only slack,electrical``, top

   ===========================  ===============  ===============  ===============
   Item                         48.6 um trial    55.08 um, run A  55.08 um, final
   ===========================  ===============  ===============  ===============
   Global route overflow        4 tracks         3 tracks         9 tracks
   Detailed route DRC           0                0                0
   Setup func SS (ps)           -161             -95.5            -108.0
   Setup endpoints missed       806              381              943
   Output setup SS (ps)         n/a              -37.6            met
   Hold func SS / TT / FF (ps)  -66 / n/a / -46  -43.8/-32.0/-34.9  -14.9/-3.2/-5.0
   Shift                        setup -87        recovery -2,466  met (hold FF -8.0)
   Slew misses SS / FF          499 / n/a        39 / 6           840 / 433
   ===========================  ===============  ===============  ===============

Partition (``signoff/che_part.toml``): slack and electrical pass, setup
+17.9 ps, hold +11.0 ps.

4. Open
=======

* RE inputs: setup and hold share a window of about 120 ps at SS, since the
  port budget counts from the mean clock arrival and the 5% derates act on
  about 1.1 ns of insertion.
* Partition outputs ``res_power``, ``est_index``, ``bist_fail`` drive the
  top's wires with up to 0.58 ns of slew at SS.
