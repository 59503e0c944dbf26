# Release 2.0's routed top as run release_06 wrote it (build folder paths). Generated with sha256sum from
# that run's build folder; the change starts only from a rebuild with these sums.
4d25e78d5642b6b4aa8a4a72c495549ada0b4b0f061ffb13d4f9de26249930f7  top/6_final.def
024be25342739439468819bb49aa1b107934b3955710ac9312f790e5250a68c1  top/6_final.v
9e5c04f1d4acabe2d7291beb32b31e3479930bbd9de4a39bc19c85717332485c  top/6_final.spef
3030d5dc2993d598e939bcc8412f350d127b43d477bfdda8d7507dfd30440911  top/7_route.odb
03893cb1a2a67d069d3cc892fb4950d421e46e4683b0a2c07ada32e294dfe5e1  lane/6_final.def
d27961ce54d1b09fabeae3f58333eeb17fa4e687f55314b1d04a7fcc8c5b3f5d  lane/6_final.v
0983f738138d8fce1d4488f0daa5ba76ec0dd671f95569076090d803f843ad7e  lane/6_final.gds
f4704ff52113132a72e30ed22b2a73f25311cd1b9cf716b9a39df03f3957ef11  lane/abstract/vsu_lane.lef
d288be5224c1cddbed2b429e896e5213002abd98257e28c2fc5c3a586beccc00  lane/abstract/vsu_lane_ss.lib
6c4959a6473591ba49b003bc180bbc5c91f76fcbc55efb86fdea35b892bedd5d  lane/abstract/vsu_lane_tt.lib
35314fb66285e52b44bfee7b181b8c3c1d01a0509a515c741aae7b9c6d9224f6  lane/abstract/vsu_lane_ff.lib
