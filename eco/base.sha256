b27b5e8534446c4147f213016919dc441cff2cfa4e1939740ed12cea67042964  build/flow/final/pimc.def
