1af6549ab85ab16c211ed1f7f3c4a17e9ae97c0f598ea963e2eebf9526cfb317  build/flow/final/pimc.def
