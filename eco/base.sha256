caaee106d65610bf3c92a1f8dcce722f2f0072e133aa3d9302a8bb726314f540  build/flow/final/pimc.def
