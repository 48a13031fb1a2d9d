Cell counts at the first synthesis
==================================

Each level was synthesized from the RTL as it first stood complete, with the
slow-corner LVT and SLVT libraries, the registers kept, the flow's cells
barred and the level's implementation constraints (``make synth-LEVEL``). The
top was synthesized with the partitions and the PLL as black boxes and no
views of them. Counts are of cells in the netlist; the area includes the
macros.

==============  ======  ===========  =========  ===========  ======================
Level           Cells   Registers    SLVT       Area (um²)   Planned cells
==============  ======  ===========  =========  ===========  ======================
``qrr_lane``    31,135  7,137        2,491      5,000.6      22,000
``qrr_table``   36,676  8,045        (not       23,046.7     20,000
                                     counted)
``qrr_top``     13,686  4,035        (not       2,075.2      10,000 own
                                     counted)
==============  ======  ===========  =========  ===========  ======================

All four lanes, the table and the top come to 174,902 cells against about
118,000 planned. In the lane, 7,137 flops, about 6,200 inverters on their
inverted outputs and 5,942 AO32 cells that hold their enables make up 19,000
of the 31,135 cells. The ingress FIFO (2,518 flops), the context FIFO (1,364)
and the request stage (1,160) hold most of the flops.

Mask engine speed
-----------------

The lane was synthesized at both accepted settings of ``AES_CYCLES_PER_ROUND``
from the same RTL, with the parameter given to the lane by synthesis:

==========================  ======  ===========  ===========  ===============
``AES_CYCLES_PER_ROUND``    Cells   Registers    Area (um²)   Estimated slack
==========================  ======  ===========  ===========  ===============
1                           31,135  7,137        5,000.6      +1 ps
2                           31,578  7,202        4,930.0      0 ps
==========================  ======  ===========  ===========  ===============

The setting of 1 comes nearer 22,000 cells a lane, though neither comes near
it. The mask engine holds about 5,300 of the lane's cells (see below), so its
speed setting cannot close a gap of 9,000 cells. The package keeps 1.

The AES engine was also kept as a module of its own in one run, to count its
SLVT cells apart: it held 5,337 cells, 2,178 of them SLVT, and the rest of the
lane 590 SLVT cells. That run missed the clock by 26 ps in synthesis's own
estimate, against +1 ps flat, so the lane is synthesized flat.

Later syntheses
---------------

The RTL changed after the first synthesis. The outlines in the *Yonne-QRR
floorplan* (section Outlines) rest on these later runs.

==============  ======  ===========  ===========  ===============================
Level           Cells   Registers    Area (um²)   Note
==============  ======  ===========  ===========  ===============================
``qrr_lane``    31,821  7,138        5,003.8      run P2
``qrr_table``   32,538  8,041        22,628.7     run P3
``qrr_table``   32,325  8,041        22,616.7     run P5
``qrr_top``     16,469  4,053        50,494.6     run T2, with the partitions' and
                                                  the PLL's slow views (their
                                                  area counted)
``qrr_top``     16,751  4,053        50,476.2     run T3
==============  ======  ===========  ===========  ===============================
