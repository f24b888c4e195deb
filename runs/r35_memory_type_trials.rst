r35: layout trials of release 4.0, one memory type
==================================================

The floorplan of ATI velocity engine: design plan, section One memory type of release 4.0, was laid out on the
patched RTL of release 2.1 with the tile bank patch, in two trials judged at global route and three layouts taken to
GDS, one after each change that the trials, the router or the plan's review called for. The flow takes about two
minutes to global route and six to GDS on eight threads. "Flow" slack is the router's report on the flow's
constraints at the slow corner; the final figures are mode ``func`` from the flow's last report, which sign-off's
timing has matched to 0.1 ps since r09. Sign-off then ran in full on the third layout (folder
``build/signoff/trial40``), as described at the end.

Synthesis of the first wrapper gave 34,311 cells with the six macros, and of the final one 34,320, 5,695 of them
registers. The outline script gives a core of 2124.48 x 1062.18 um (281 rows) at 53.1% either way.

=======  ==========  ==========================================================  ==========================================
trial    commit      change                                                      result
=======  ==========  ==========================================================  ==========================================
A        082ee54     the plan's first form: the tile rows' banks 60 um apart     global route: flow +0.664 ns after repair,
                     (``TILE_MOUTH``), so the tile channel opens south through   no overflow, 2.961 m of global route wire
                     the lower row
B        (working)   the same with the banks two halos (10 um) apart, no mouth   global route: flow +0.627 ns, overflow of
                                                                                 54 tracks on 20 gcell edges at the tile
                                                                                 channel's east mouth, 2.990 m
A1       082ee54     trial A to GDS                                              setup +0.583, hold +0.066 ns; the router
                                                                                 left 14 TopVia1 cut shorts on VDD
A2       a0a34ec     Metal5 straps stop a row short of the core's upper edge     setup +0.436, hold +0.085 ns, no router
                                                                                 violation
A3       8695a12     the half taken from the address's top bit, spare points     setup +0.493, hold +0.078 ns, no router
                     on edge macros moved beside their ends (review)             violation, 2.187 m routed, farthest cell
                                                                                 195.5 um from a spare cluster
=======  ==========  ==========================================================  ==========================================

Trials A and B: the mouth
-------------------------

Without the mouth, every net of the upper tile row leaves the tile channel at its ends, about 1,580 um apart. In
trial B the global route left 54 tracks of overflow on 20 gcell edges, all where the channel's east end turns south
past ``u_aft1``, and its tightest spot stood at 95% of what the detailed router can fill, at (1872, 749) um. With the
60 um mouth (trial A) the same route cleared every overflow in its extra passes and took 29 mm less wire. The
congestion maps of both were read at the mouths: in trial A the mouth and the channel's ends show the same load as the
logic below the lower row.

.. image:: images/r35_first_placed.png

.. image:: images/r35_first_congestion.png

.. image:: images/r35_no_mouth_congestion.png

Trial A keeps the upper row's wrappers in the tile channel with 3.0's fence, 418 cells of them, and takes the fence
out after global placement. The mouth holds a spare cluster and a few buffers under its 60% cap, and the upper
row's slot holds only the grid.

A1: cut shorts at the upper core edge
-------------------------------------

The first routed layout met timing but the detailed router stopped with 14 violations left, all of one kind::

    violation type: Cut Short
        srcs: net:VDD
        bbox = (58.4500, 1069.5300) - (58.8700, 1069.7650) on Layer TopVia1

They sat in pairs under every TopVia1 array of the VDD straps that are not over a macro (x = 58, 134, 210, 1070,
1948, 2024 and 2100 um), on the core's upper edge at 1069.74 um. The core is 281 rows high, and the VDD straps on
Metal5 start one row above the lower edge and repeat every 20 rows, so the fifteenth stood on row 281, the core's
upper edge, half outside the core, where its vias to TopMetal1 were clipped. Releases 2.0 (274 rows) and 3.0 (388)
had no strap there. The grid script now draws each net's Metal5 straps only up to a row short of the upper edge
(``-number_of_straps`` from the core's row count), which leaves 14 VDD and 14 VSS straps. A2 routed with no
violation. The flow's own drop analysis read 2.61% on VDD in A1 and 1.77% in A3 (VSS 1.58% and 1.55%), against
the limit of 3%; A2's figure was not kept.

A3: the plan's review
---------------------

The review of the plan's section (design review, R40-1 to R40-8) changed the wrapper and the spare script. The half
now comes from the address's top bit, so the mask pins change twice a tile and not on every write, and a spare grid
point on a macro that stands on a core edge moves beside the macro's end first, when that end faces free core within
half a pitch. Without that rule the grid points over ``u_fore0`` and ``u_aft0`` moved south into the tile channel
and left the cells beside the upper row's outer top corners about 208 um from a cluster. In A1 and A2 no cell
happened to stand there (farthest 184.1 um), so the check passed on luck. In A3 the farthest cell, a capture flop of
``u_aft0`` in the tile channel, lies 195.5 um from cluster 53, as the plan's model of the grid gave (195.6 um).

.. image:: images/r35_placed.png

.. image:: images/r35_placed_congestion.png

.. image:: images/r35_final.png

=========================================  ==================  ==================  ==================
figure (flow, func)                        A1                  A2                  A3
=========================================  ==================  ==================  ==================
setup, slow (ns)                           +0.583              +0.436              +0.493
worst setup endpoint                       tail engine         interferogram       tail engine
                                           ``second_y[29]``    ``power_pair[31]``  ``second_z[11]``
hold, fast (ns)                            +0.066              +0.085              +0.078
router violations                          14                  0                   0
routed wire (m)                            2.216               \-                  2.187
least input hold, views' setting (ns)      \-                  \-                  +0.0975 (``scan_in[7]``)
=========================================  ==================  ==================  ==================

The worst path moves between the phase engine's second stage and the interferogram's products from one layout to
the next, with no tile read among the worst, as the plan's budget gave.

Not run in these trials: the congestion and placement pictures of A1 and A2 (A's placement is A1's), and
``mutants``, ``coverage`` and ``gatesim`` outside the sign-off run below.

Sign-off on A3
--------------

Sign-off ran in full on A3 with ``signoff/ati_engine_130_256x64.toml`` (folder ``build/signoff/trial40``, its longest
check, drc, ending 24 minutes in at ``-j 8``), and the project's own checks ran on the same layout. Every check passed but ``record``, which
had no row of this configuration yet:

.. code-block:: text

   PASS  faults       18 of 18 items passed, 214 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ati_engine_130_256x64: run once with --record, and commit it
   SIGNOFF FAIL ati_engine_130_256x64 (not signed off): 31 passed; failed: record; not applicable: frozen, levels

Its figures are those of the record run r36, which built the same final DEF byte for byte.

