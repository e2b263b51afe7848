Top placement: the voxel total
==============================

The top was placed with the six lanes as hardened blocks (views written from the placed lane), three north of the spine at R0 and three south at MX, 11.988 um channels, and both table macros in the middle of the spine. The die came out at 520.67 x 487.08 um from the lane's 158.33 x 205.20 um outline.

The first placement (commit d2116d6) missed by 50.5 ps (TNS -257 ps). Every failing path ended at ``volume_total``, the product X * Y * Z that the output stage compares the voxel count against::

    70.076   70.076 v depth_quarter[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    64.814  240.196 v _075996_/Y (OA222x2_ASAP7_75t_R)
    89.628  401.269 v _076066_/SN (FAx1_ASAP7_75t_L)
    48.279  700.649 ^ _081665_/Y (XNOR2x1_ASAP7_75t_R)
           -50.527   slack (VIOLATED)

The 16 x 7 product of the half area and the quarter depth was one cycle. Commit a3146f4 splits it into two partial products and a sum in the next cycle, and the output stage takes the total a cycle later (five cycles after the volume starts, which is still thousands of cycles before the first write). The later placements are recorded in runs.csv.
