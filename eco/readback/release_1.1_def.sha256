a0c784ff0cd89ae795cb5e4e8b0bc03183971af0bc1b72b0aa6aec1ffbb5f2d0  final/tsc_top.def
