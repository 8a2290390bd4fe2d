e5952b2c0a5326ba35d9ccb87bd126a8bb3a3317e98b1fccd8b451f421f7a63b  build/flow/final/pimc.def
