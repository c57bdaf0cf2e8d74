# ------------------------------------------------------------------------------
# frozen.toml
# Cells of release 1.0 that the functional ECO removes or clocks anew
# ------------------------------------------------------------------------------
# Written by make eco-frozen (flow/eco_diff.py frozen) from the cell and
# scan reports of the ECO's patch stage. Written again after each new patch.

[frozen]
except = [
    # gates and buffers of the replaced next-state logic, swept once they drove nothing
    "_46087_",                                 # INVx1_ASAP7_75t_R
    "_46088_",                                 # OR5x1_ASAP7_75t_R
    "_46089_",                                 # INVx1_ASAP7_75t_R
    "_46091_",                                 # AO332x1_ASAP7_75t_R
    "_46092_",                                 # AO21x1_ASAP7_75t_R
    "_46093_",                                 # INVx1_ASAP7_75t_R
    "_46099_",                                 # AND3x1_ASAP7_75t_R
    "_46102_",                                 # OA332x1_ASAP7_75t_R
    "_46103_",                                 # NOR2x1_ASAP7_75t_R
    "_46104_",                                 # AO331x1_ASAP7_75t_R
    "_46105_",                                 # AO21x2_ASAP7_75t_R
    "_46111_",                                 # OA332x1_ASAP7_75t_R
    "_46112_",                                 # NOR2x1_ASAP7_75t_R
    "_46113_",                                 # AO331x1_ASAP7_75t_R
    "_46114_",                                 # AO21x2_ASAP7_75t_R
    "_46120_",                                 # OA332x1_ASAP7_75t_R
    "_46121_",                                 # NOR2x1_ASAP7_75t_R
    "_46122_",                                 # AO331x1_ASAP7_75t_R
    "_46123_",                                 # AO21x2_ASAP7_75t_L
    "_46129_",                                 # OA332x1_ASAP7_75t_R
    "_46130_",                                 # NOR2x1_ASAP7_75t_R
    "_46131_",                                 # AO331x1_ASAP7_75t_R
    "_46132_",                                 # AO21x2_ASAP7_75t_L
    "_46141_",                                 # AO332x1_ASAP7_75t_R
    "_46142_",                                 # INVx1_ASAP7_75t_R
    "_46143_",                                 # NOR2x1_ASAP7_75t_R
    "_46144_",                                 # AO331x1_ASAP7_75t_R
    "_46145_",                                 # AO21x2_ASAP7_75t_R
    "_46151_",                                 # OA332x1_ASAP7_75t_R
    "_46152_",                                 # NOR2x1_ASAP7_75t_R
    "_46153_",                                 # AO331x1_ASAP7_75t_R
    "_46154_",                                 # AO21x2_ASAP7_75t_R
    "_46160_",                                 # OA332x1_ASAP7_75t_R
    "_46161_",                                 # NOR2x1_ASAP7_75t_R
    "_46162_",                                 # AO331x1_ASAP7_75t_R
    "_46163_",                                 # AO21x2_ASAP7_75t_R
    "_46169_",                                 # OA332x1_ASAP7_75t_R
    "_46170_",                                 # NOR2x1_ASAP7_75t_R
    "_46171_",                                 # AO331x1_ASAP7_75t_R
    "_46172_",                                 # AO21x2_ASAP7_75t_R
    "_46502_",                                 # NOR2x1_ASAP7_75t_R
    "_46503_",                                 # AO221x2_ASAP7_75t_R
    "_50931_",                                 # AND3x2_ASAP7_75t_R
    "_50932_",                                 # NOR2x1_ASAP7_75t_R
    "_50933_",                                 # AND3x2_ASAP7_75t_R
    "_50934_",                                 # NOR2x1_ASAP7_75t_R
    "_50936_",                                 # OR2x2_ASAP7_75t_SL
    "_50938_",                                 # AND3x2_ASAP7_75t_SL
    "_50939_",                                 # AO332x1_ASAP7_75t_R
    "_50940_",                                 # AND2x2_ASAP7_75t_SL
    "_50942_",                                 # INVx3_ASAP7_75t_SL
    "_50943_",                                 # AO32x1_ASAP7_75t_L
    "_50946_",                                 # AO332x1_ASAP7_75t_R
    "_50947_",                                 # AO32x1_ASAP7_75t_L
    "_50949_",                                 # AO332x1_ASAP7_75t_R
    "_50950_",                                 # AO32x1_ASAP7_75t_SL
    "_50954_",                                 # AO332x1_ASAP7_75t_R
    "_50955_",                                 # AO32x1_ASAP7_75t_SL
    "_50958_",                                 # AO332x1_ASAP7_75t_R
    "_50959_",                                 # AO32x1_ASAP7_75t_SL
    "_50962_",                                 # AO332x1_ASAP7_75t_L
    "_50963_",                                 # AO32x1_ASAP7_75t_SL
    "_50966_",                                 # AO332x1_ASAP7_75t_L
    "_50967_",                                 # AO32x1_ASAP7_75t_SL
    "_50969_",                                 # AO332x1_ASAP7_75t_L
    "_50970_",                                 # AO32x1_ASAP7_75t_SL
    "_50971_",                                 # OR2x2_ASAP7_75t_R
    "_50973_",                                 # OA21x2_ASAP7_75t_SL
    "_50975_",                                 # AND3x2_ASAP7_75t_SL
    "_50976_",                                 # AO332x1_ASAP7_75t_R
    "_50977_",                                 # AO32x1_ASAP7_75t_L
    "_50978_",                                 # AO332x1_ASAP7_75t_R
    "_50979_",                                 # AO32x1_ASAP7_75t_L
    "_50980_",                                 # AO332x1_ASAP7_75t_R
    "_50981_",                                 # AO32x1_ASAP7_75t_L
    "_50982_",                                 # AO332x1_ASAP7_75t_R
    "_50983_",                                 # AO32x1_ASAP7_75t_L
    "_50984_",                                 # AO332x1_ASAP7_75t_R
    "_50985_",                                 # AO32x1_ASAP7_75t_SL
    "_50986_",                                 # AO332x1_ASAP7_75t_R
    "_50987_",                                 # AO32x1_ASAP7_75t_L
    "_50988_",                                 # AO332x1_ASAP7_75t_R
    "_50989_",                                 # AO32x1_ASAP7_75t_SL
    "_50990_",                                 # AO332x1_ASAP7_75t_L
    "_50991_",                                 # AO32x1_ASAP7_75t_SL
    "_51269_",                                 # AO21x1_ASAP7_75t_R
    "_51270_",                                 # AO21x1_ASAP7_75t_R
    "_51271_",                                 # AO21x1_ASAP7_75t_R
    "_51272_",                                 # AO21x1_ASAP7_75t_R
    "_51273_",                                 # AO21x1_ASAP7_75t_R
    "_51274_",                                 # AO21x1_ASAP7_75t_R
    "_51275_",                                 # AO21x1_ASAP7_75t_R
    "_51276_",                                 # AO21x1_ASAP7_75t_R
    "_51277_",                                 # AO332x1_ASAP7_75t_R
    "_51278_",                                 # AO32x1_ASAP7_75t_R
    "_51279_",                                 # AO332x1_ASAP7_75t_R
    "_51280_",                                 # AO32x1_ASAP7_75t_R
    "_51281_",                                 # AO332x1_ASAP7_75t_R
    "_51282_",                                 # AO32x1_ASAP7_75t_R
    "_51283_",                                 # AO332x1_ASAP7_75t_R
    "_51284_",                                 # AO32x1_ASAP7_75t_R
    "_51285_",                                 # AO332x1_ASAP7_75t_R
    "_51286_",                                 # AO32x1_ASAP7_75t_R
    "_51287_",                                 # OA332x1_ASAP7_75t_R
    "_51288_",                                 # INVx1_ASAP7_75t_R
    "_51289_",                                 # AO32x1_ASAP7_75t_R
    "_55596_",                                 # OA33x2_ASAP7_75t_R
    "_55610_",                                 # OA332x1_ASAP7_75t_R
    "_55611_",                                 # INVx1_ASAP7_75t_R
    "_55612_",                                 # OA211x2_ASAP7_75t_R
    "_55613_",                                 # INVx5_ASAP7_75t_R
    "_55639_",                                 # OA211x2_ASAP7_75t_R
    "_55640_",                                 # AO32x1_ASAP7_75t_R
    "_55641_",                                 # AO21x1_ASAP7_75t_R
    "_55661_",                                 # AO332x1_ASAP7_75t_R
    "_55671_",                                 # AO332x1_ASAP7_75t_R
    "_55677_",                                 # OA332x1_ASAP7_75t_R
    "_55678_",                                 # INVx1_ASAP7_75t_R
    "_55685_",                                 # AO32x1_ASAP7_75t_R
    "_55686_",                                 # AO21x1_ASAP7_75t_R
    "_55690_",                                 # AO32x1_ASAP7_75t_R
    "_55691_",                                 # OA332x1_ASAP7_75t_R
    "_55692_",                                 # INVx1_ASAP7_75t_R
    "_55698_",                                 # AO332x1_ASAP7_75t_R
    "_55704_",                                 # AO332x1_ASAP7_75t_R
    "_55710_",                                 # AO331x1_ASAP7_75t_R
    "_55715_",                                 # INVx1_ASAP7_75t_R
    "_55717_",                                 # AO332x1_ASAP7_75t_R
    "_55723_",                                 # AO331x1_ASAP7_75t_R
    "_55728_",                                 # OA332x1_ASAP7_75t_R
    "_55729_",                                 # INVx1_ASAP7_75t_R
    "_55734_",                                 # OA332x1_ASAP7_75t_R
    "_55735_",                                 # INVx1_ASAP7_75t_R
    "_55740_",                                 # OA332x1_ASAP7_75t_R
    "_55741_",                                 # INVx1_ASAP7_75t_R
    "_55747_",                                 # AO332x1_ASAP7_75t_R
    "_55749_",                                 # AO332x1_ASAP7_75t_R
    "_55751_",                                 # AO32x1_ASAP7_75t_R
    "_55752_",                                 # AND2x2_ASAP7_75t_R
    "_55754_",                                 # AO332x1_ASAP7_75t_R
    "_55756_",                                 # AO32x1_ASAP7_75t_R
    "_55758_",                                 # AO32x1_ASAP7_75t_R
    "_55760_",                                 # AO332x1_ASAP7_75t_R
    "_55762_",                                 # AO32x1_ASAP7_75t_R
    "_55764_",                                 # AO332x1_ASAP7_75t_R
    "_55766_",                                 # AO32x1_ASAP7_75t_R
    "_55768_",                                 # AO332x1_ASAP7_75t_R
    "_55770_",                                 # AO332x1_ASAP7_75t_R
    "_55772_",                                 # AO32x1_ASAP7_75t_R
    "_55774_",                                 # AO332x1_ASAP7_75t_R
    "_55776_",                                 # AO32x1_ASAP7_75t_R
    "_55778_",                                 # AO32x1_ASAP7_75t_R
    "_55780_",                                 # AO331x1_ASAP7_75t_R
    "_55784_",                                 # AO332x1_ASAP7_75t_R
    "_78852_",                                 # AO21x1_ASAP7_75t_R
    "_78854_",                                 # OAI22x1_ASAP7_75t_R
    "_78855_",                                 # AND2x2_ASAP7_75t_R
    "_78923_",                                 # OA331x1_ASAP7_75t_R
    "_78924_",                                 # AND3x1_ASAP7_75t_R
    "_78925_",                                 # AO32x1_ASAP7_75t_R
    "_78944_",                                 # AO32x1_ASAP7_75t_R
    "_78945_",                                 # AO32x1_ASAP7_75t_R
    "_78962_",                                 # AND2x2_ASAP7_75t_R
    "_78963_",                                 # NOR2x1_ASAP7_75t_R
    "_79247_",                                 # AO32x1_ASAP7_75t_R
    "_79249_",                                 # AO32x1_ASAP7_75t_R
    "_79643_",                                 # XOR2x2_ASAP7_75t_R
    "_79644_",                                 # XOR2x2_ASAP7_75t_R
    "_79645_",                                 # XNOR2x2_ASAP7_75t_R
    "_79646_",                                 # AO32x1_ASAP7_75t_R
    "_79647_",                                 # AND4x1_ASAP7_75t_R
    "_79648_",                                 # XNOR2x2_ASAP7_75t_R
    "_79649_",                                 # XOR2x2_ASAP7_75t_R
    "_79650_",                                 # XOR2x2_ASAP7_75t_R
    "_79651_",                                 # XNOR2x2_ASAP7_75t_R
    "_79652_",                                 # AND5x1_ASAP7_75t_R
    "_79653_",                                 # XOR2x2_ASAP7_75t_R
    "_79654_",                                 # INVx1_ASAP7_75t_R
    "_79655_",                                 # AO33x2_ASAP7_75t_R
    "_79656_",                                 # XOR2x2_ASAP7_75t_R
    "_79657_",                                 # AO33x2_ASAP7_75t_R
    "_79658_",                                 # XOR2x2_ASAP7_75t_R
    "_79659_",                                 # XOR2x2_ASAP7_75t_R
    "_79660_",                                 # AND5x1_ASAP7_75t_R
    "rebuffer1125",                            # INVx1_ASAP7_75t_R
    "rebuffer1232",                            # INVx2_ASAP7_75t_R
    "rebuffer1233",                            # INVx5_ASAP7_75t_R
    "rebuffer1686",                            # INVx2_ASAP7_75t_R
    "rebuffer1687",                            # INVx2_ASAP7_75t_R
    "rebuffer236",                             # INVx1_ASAP7_75t_R
    "rebuffer822",                             # INVx1_ASAP7_75t_R
    "rebuffer823",                             # INVx1_ASAP7_75t_R
    "rebuffer831",                             # INVx1_ASAP7_75t_R
    "remap4433",                               # AOI221x1_ASAP7_75t_R
    "remap4434",                               # INVx2_ASAP7_75t_R
    "remap4610",                               # OA21x2_ASAP7_75t_SL
    "remap4620",                               # OA211x2_ASAP7_75t_SL
    "remap4627",                               # OAI21x1_ASAP7_75t_SL
    # new flops, each on a leaf of the clock tree beside flops of its clock gate
    "u_scanner.command_turn$_DFF_P_",
    "u_scanner.scan_turn$_DFF_P_",
]
