Run t18: first full pass at 40 scoreboard entries
=================================================

Release 1.3 placed 146,893 cells with the scoreboard at 24 entries, well short of the planned
200,000, so the depth went to 40, the accepted depth nearest the plan (design review, finding A2).
We first fixed the scoreboard's long paths in placement trials, derived the west region again from
the placed area, froze the RTL at 40 and then ran one ``make signoff`` from an empty build folder.

Placement trials
----------------

Each trial is the top's flow to placement (``make top TOP_STAGE=place``) on the bank views of run
r17, timed at SS in ``func`` with the sign-off SDC (scan flops, clock gates, 5% OCV, 33 ps setup
uncertainty) and ideal clocks by ``make top-timing``.

d40 placed the 24-entry structure at depth 40, 43,547 cells and 7,723 flops. It missed by 717.5 ps.
The worst path ran from ``valid_q`` through the search for the two lowest free entries (a count of
free entries below each entry), into the allocate signals that select each of the 40 rows and
mask the other lane's new row, and on to the dependency rows::

     8    9.7  101.9  103.5  103.5 v u_order_sb/valid_q[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     8    6.3   46.0   80.3  183.9 v u_order_sb/_45116_/Y (OR4x2_ASAP7_75t_L)
     2   13.3  133.1  115.3  299.2 v u_order_sb/_45166_/Y (OR5x1_ASAP7_75t_L)
   ...
     1    0.7   16.3   20.3 1766.8 ^ u_order_sb/_39938_/Y (AO21x1_ASAP7_75t_L)
                            -717.5   slack (VIOLATED)

The pick (``valid_q`` through the row OR, the count of older grantable entries and the encoder to
``grant_id_q``) missed by 330 ps, and the compare from the check registers to the rows by 286 ps.

d40b registered the free-entry search (from the next valid flags), each row's empty flag and the
decoded release ids. The free-entry path left the top of the list, and the pick became the worst
path at -451.1 ps, from ``row_empty_q`` to ``grant_id_q``, most of it in the wires that take each
entry's grantable bit to the 39 other entries' counts across a 90 um fence.

d40d is the frozen RTL (commit d3b98fe): d40b plus the other lane's entry taken from the free
registers and the grant tag read by id after the pick. Before setup repair it reads -241.8 ps. After
the flow's own setup repair at placement (``make top-place-repair``, 136 s, 437 cells resized and
17 buffers added) it reads -3.35 ps, within 5% of the period:

.. list-table:: Placed SS timing by stage of the scoreboard's RTL
   :header-rows: 1

   * - trial
     - flops
     - WNS before repair
     - WNS after repair
     - worst path
   * - d40
     - 7,723
     - -717.5 ps
     - (repair stopped, not converging in 5 min)
     - free-entry search to the rows
   * - d40b
     - 7,910
     - -451.1 ps
     - not run
     - pick to ``grant_id_q``
   * - d40d
     - 7,894
     - -241.8 ps
     - -3.35 ps (TNS -23.6 ps)
     - compare to the rows (-3.3 ps), pick to ``grant_id_q`` (-2.0 ps)

For comparison, top run t17's placement at 24 entries read -2.2 ps before repair. A four-copy
split of the check registers, which would have halved the compare's fanout, was built and dropped
unplaced: its 152 flops take the top to 8,062, over the eight 1,000-flop chains that the scan ports
allow.

The scoreboard of d40b placed 4,418 um2 of cells in its fence against 1,944 um2 in t17, so the
outline's scoreboard area went from 1,980 to 4,499 um2 at the fill that closed at 24 entries. The
die is 483.84 x 241.92 um (specification, section RTL freeze at 40 entries).
