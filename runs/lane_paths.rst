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

Run top-4, on the RTL of 404d0a1 (lane valid one AO21, two-batch end fixed),
shows the logic on the ready-to-valid path down to two gates, and the wire
now the whole problem::

    trv0_ray_ready (in)               457.4
    wire2477/Y (BUFx12f_ASAP7_75t_R)  510.4
    wire21379/Y (BUFx16f_ASAP7_75t_R) 552.3
    place17879/Y (BUFx6f_ASAP7_75t_L) 708.8
    _063173_/Y (AO21x1_ASAP7_75t_SL)  740.3
    _088469_/Y (AND2x2_ASAP7_75t_R)   799.9
    ...
    trv1_ray_valid (out)             1130.1   slack -560.1

The AO21 sits with the rest of the batch former in the central column,
about 250 um from the east-edge pins, so the ready crosses to it and the
valid crosses back: about 450 ps of buffered wire. The AND2 gates the valid
with the reset. The lane state paths are now led by
``u_batch_former.g_lane[1].head_select`` at -304 ps and the new
``batches_owed_q`` count at -228 ps, from the two-batch fix.

Next, not yet run: keep the lane output registers and their AO21 in the
east column beside the traversal pins (a region for them), place each
lane's ready pin beside the other lane's valid pin, fold the reset gating
into the registered terms so that the ready passes one gate, and register
the batch count's second increment apart from the lane select.

Run top-5 tried one part of that in the placement step alone: every gate on
a path from an input port to an output port was moved to the mean position
of its ports before legalisation. WNS moved only from -560.1 to -547.5 ps,
and TNS grew from -12,783 to -21,447 ps, because the lane registers that
feed those gates stayed in the central column. The step was not kept. The
registers and their gates have to move together, which needs the region.

Run top-6 does that on the new floorplan (``floorplan_54.rst``). After
global placement the forward cone of both ready ports, 368 cells with the
registers and clock gates that end it, is moved into a square beside the
ready pins, and placement repairs setup after its electrical repair::

    port cones: 368 cells of trv0_ray_ready trv1_ray_ready moved into 10.6 um square at (390.6, 129.8)

At global placement the lane outputs were already at -133.4 and -82.8 ps,
and the moved registers took the misses (``go_with_ready_q`` at -614.9 ps,
from unbuffered wire to the rest of the batch former). After repair the
top's worst slack is -4.0 ps and TNS -12.0 ps. The reset gating and the
lane state logic were left as they are in the RTL.
