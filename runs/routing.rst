Routing
=======

Global routing (``flow/global_route.tcl``) keeps 25% of each layer's tracks
back on M2 to M7, repairs timing on the global routes at both corners, and
routes again incrementally. Detailed routing (``flow/route.tcl``) uses M2 to
M7 for signals and clocks, and leaves M8 and M9 to the supply straps.

G1: port buffers far from their pins
------------------------------------

The first global route overflowed at the north-east corner, and the
incremental route after repair stopped.

.. code-block:: text

   GRT-9010  2178 gcell edges exceed the adjusted capacity by 2536 tracks
   GRT-9011  Tightest area (285.0, 145.9) (287.3, 148.2) um: 128% of what detailed routing can fill
   global_route: before repair slow setup -436.0 hold 25.4
   GRT-0232  Routing congestion too high.

The overflowed gcells held the nets from the ``pl_tx_data`` pins to their
input buffers. 493 of those buffers stood over 20 um from their pins, up to
94 um, at the east end of the north band. The legalizer keeps a cell out of a
region whose group it is not in, and the port register bands are such regions,
so the buffers that ``buffer_ports`` added were pushed along the band past its
end. Placement now moves each port buffer beside its pin and into the group of
the cell behind it (``place_port_buffers`` in ``flow/ports.tcl``). The tree
stage then drops the bands, once the port registers have their places, for
the same reason (runs/clock_tree.rst, C4).

.. list-table::
   :header-rows: 1

   * - run
     - port nets over 20 um
     - overflow (tracks)
     - slow setup before repair (ps)
     - slow setup after repair (ps)
   * - G1
     - 892
     - 2,536
     - -436.0
     - stopped (GRT-0232)
   * - G2 (port buffers in their bands)
     - 417
     - 998
     - -963.2
     - -130.0
   * - G3 (bands dropped before the tree)
     - 417
     - 565
     - -60.5
     - +19.6

G3 usage by layer, and where the remaining overflow lies:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M4              868321        375601           43.26%             2 /  0 / 280
   M5             1120272        251309           22.43%             0 /  1 /  3
   M6              866943        384888           44.40%             2 /  0 / 225
   M7              882241        255559           28.97%             0 /  1 /  2
   GRT-9010  556 gcell edges exceed the adjusted capacity by 565 tracks; all have free tracks.
   GRT-9011  Tightest area (119.7, 49.0) (122.0, 51.3) um: 109% of what detailed routing can fill

M6, which carries the pass-through bus, is used to 44% over the block, with
206,825 um of M6 wire after detailed routing. The macro channels after
detailed routing, as routed wire over the track length inside each channel:

.. list-table::
   :header-rows: 1

   * - channel
     - width (um)
     - M4
     - M5
     - M6
     - M7
   * - receive buffer, west pair (two rows)
     - 10.65
     - 18 to 20%
     - 32%
     - 22 to 28%
     - 30%
   * - receive buffer, east pair (two rows)
     - 10.65
     - 16 to 19%
     - 28 to 30%
     - 26 to 30%
     - 27%
   * - error log to ring
     - 10.51
     - 6 to 9%
     - 10%
     - 15 to 21%
     - 8 to 11%
   * - ring pairs 1 to 4
     - 11.36
     - 13 to 19%
     - 15 to 26%
     - 9 to 22%
     - 15 to 28%

R1 and R2: detailed routing
---------------------------

R1 routed the G3 database of an earlier tree in 28 s and left 1,705
violations that no longer fell:

.. code-block:: text

   Viol/Layer          M2     M3     M4     M5     V5
   Corner Spacing       0      0    212      0      0
   eolKeepOut           0      0    204      2      0
   EOL                  0      0    420      1      0
   Metal Spacing        1      0    840      1      0
   DRT-9910  1705 violations are left after 5 rounds; this layout does not close.

Every M4 violation lay on the pin edge of a receive-buffer macro. Its M4
obstruction stops 76 nm short of its pins, and a via from M5 onto a pin leaves
its M4 enclosure 65 nm from the obstruction, where 72 nm is needed beside wide
metal. The ring and error-log macros have their obstruction up to the pin, so
the router reaches their pins along M4. The route stage now blocks V4 along
the pin edge of every macro, and each pin is reached along its own M4 track.
R2 closed in eight rounds with no violation, and ``check_wiring`` found no
fault.

Not checked here: the foundry deck's DRC and LVS on the GDS, and antennas,
which the sign-off run covers.
