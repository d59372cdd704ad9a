Lane ready paths at the top
===========================

The first placement of the top (RTL of ab672d2, slow corner, 5% derate,
30 ps setup uncertainty) missed timing on two kinds of path through the
batch former's lane logic::

    trv1_ray_valid (output)   570.0 1147.1 -577.1 (VIOLATED)
    trv0_ray_valid (output)   570.0 1131.3 -561.3 (VIOLATED)
    u_batch_former.g_lane[1].landed[3]$_SDFFE_PN0P_/D  933.6 1143.6 -210.0 (VIOLATED)

The first is an input-to-output path: the lane ordering rules let the valid
of a boundary ray depend on the other lane's ready in the same cycle, and the
specification puts 400 ps of outside delay on each end, which leaves 170 ps
for the whole path inside the block. The RTL took the ready through about
eight gates. The second runs from the ready inputs into the lane state
through the transfer decode.

Commit 75647c0 makes each lane valid one AO21 of two registers computed a
cycle ahead and the other lane's ready, and gives every lane register its
next states for each combination of the two lanes' transfers, which the
transfer only selects. In a scratch run of the batch former alone (global
placement with repair), the ready-to-valid path went from -28.6 ps to
+6.3 ps, most of what is left being wire, and ready-to-register from +7.6
to +48.8 ps. The top placed on the new RTL is in the run table.

Pins. The path needs ``trv0_ray_ready`` beside ``trv1_ray_valid`` and
``trv1_ray_ready`` beside ``trv0_ray_valid`` on the east edge; the wire from
the ready pin was about 55 ps of the placed path.
