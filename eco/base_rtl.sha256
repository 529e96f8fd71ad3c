948d06cbe69eb8ef55813767095089eb7da77f4e3fda1340505809a35142d6f4  tyr_aes_engine.sv
3af50b99c0b3b90ba398495ec1be619507b66d99f0c8448866d5ce327359c56b  tyr_aes_sbox.sv
e1c9292a78e1a263b6e3676d32494d4e11a463aeb25560185d90f74f09e80329  tyr_apb.sv
fb40863adfad1e32f904acec985a711936b0135600684ab876f9699f37a48567  tyr_bist_collar.sv
b0921c33cb4a2e98461cda0497f8e506782cdef8000a9ee6a8c2123719731cb8  tyr_bist_ctrl.sv
2b42f6f5019b9b4349728d847899fd027ecf381c643d68aee825e7b456d6fa32  tyr_bist_engine.sv
891c4d648648da2a6074a00bf69db0ac3434b6b3de6d07570588c32acc92b857  tyr_builder.sv
cb2b79c6df3fd17a5dfa8e8b7b3f2873f409388a4cfd16e6a31664a821379558  tyr_clock_gate.sv
e1e76380b3aa7288f4be6966cd934f05af56f4a00fa18eab59a38fbee4977fd6  tyr_coef_store.sv
b9c937faabf717ae55b79e51bb12b2e865a7479f2970094878cfc738b09a3a3f  tyr_core_regs.sv
fbbe5d943fde2d7404f3aadd0df81952ccf49204910ad882445546c3017497b8  tyr_fanout.sv
80fc0b6988538b04c6800e43af9befb9142f4c4f1cb80e61f9af3bbb90bcdf74  tyr_grid_macro.sv
7f55757a05f614e269386e19414367c25787b909d7dc484dbdba2fbf09362dab  tyr_grid_reader.sv
512f18abfe7a31868b73301bdc146b7b569aa65a46c077bdb104f5ef3622374a  tyr_grid_state.sv
e27c29a5413a3fdbc9d3544427a48660adee317cac59aa5f36f55ddbbb8e0c2f  tyr_grid_writer.sv
885a012dd3c6d8b8f80e38d2dafab3747f9309837e40da8de290649f022dad3d  tyr_key_expand.sv
962ee2041f7cf18df56868b51f3243c9da26484e0dfbdbf602873290e5266af4  tyr_keystream.sv
d412efef0a35da5292356649720e9a9f4957a16ad453c5f2abf5c27d2654e809  tyr_lane.sv
50698a6784a4006eea4b71b2d015cf5473c63dc6615f6fe50436d053fb090fe5  tyr_lane_control.sv
f204f76f20f77b4ed92f5b5cf8a11b92fa9db1a864288c4c946934955f561285  tyr_part.sv
95c0e6184b20f301a980af908d8a17780ed1923d3edb836eea0bd260da974701  tyr_pkg.sv
6287a73837a4f62985c3da861e9bb394a53de7caf5c109d479c22b70c5370c6b  tyr_reset_sync.sv
d9a4195e44b2b5088f5fd433837b576e18701ae9d42b9602d7f67abc004b1ef1  tyr_revision.sv
06856e574cdd325658994e79238aca0339b730c6431acc4c5e5070c64ec0129a  tyr_sequencer.sv
47a8a583b33fe7033a462a3ba1c97773b50cd933a99194f2b5383c9a4928ddcf  tyr_sincos.sv
8f873f9ea7602baea8738fd41e67c2016885ad9b5d422084a653b5543c7c13a6  tyr_snd.sv
0667406e23082f08a551b4b233546689d250f27178b4a4e1628bdc5ca0987b3a  tyr_sram_128x64.sv
70d4ab0499294ca19f837a53f280be184be5440343fc27cb080b4fa9ec95702f  tyr_sram_256x128.sv
9e9062f82b82db91899298f8cc536d98f4bc8e9f4b9d35855e18c8fe3c4ca84a  tyr_sram_256x64.sv
e06e8dee89e5b87c9c5cca873069d1f086f7fcdd0e4b9a2fa43777cfa9744d18  tyr_sync.sv
0a8692a9775781630c8c28f847931a2aae30cc91a5cd45df6d14715967b67509  tyr_tap.sv
