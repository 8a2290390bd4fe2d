e68f2df65fc6a12f8204987d4cb2f54a53b8fb50ed5d781f48f45d13ac63ab29  build/flow/final/pimc.def
