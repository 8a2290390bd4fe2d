61828ef495a3d0f1778133391e76e19a203bcd1f55baea3dbce36a47ada25b6b  build/flow/final/pimc.def
