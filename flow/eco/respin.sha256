# Released respin of coil_group and kspace_engine and kspace_engine_compact: run 23, commit 2f0d3b2, read from that run's build.
# coil_group keeps the entries of the respin of release 1.0.1 (run 17, commit 9a035a9); the respin of each top is cut from its new base layout.
# Written by make respin-digests (scripts/digests.py).
# make check-respin compares a built respin with these.
31b22bf69243c6e6e3fbed6e6a336e87bbf6ed1d2cd6daa2038dc4c791a991b3  coil_group/final/final.def
4e076e7b1bd44632f819956ad464bab416c21674973e6c76660521aa8c006aa4  coil_group/gds/coil_group.gds
0339e4ae2e74d032506fd55358b73d706b2a2712207c08d2cd9b02c3d6ac9460  coil_group/views/coil_group_SS.lib
7fbebe50a5335d2adf2a72d0c9411370497b4f55e8e744827597e3e48cf1356c  coil_group/views/coil_group_FF.lib
06abf582b16b4f9b3c4bd286df9479b39f14936acb5d9a691abdbf28bd20f166  kspace_engine/final/final.def
af03a59df6d8a926a286f61dbbd0c0d2b7838101c8a44e720805fa9daa6f9c50  kspace_engine/gds/kspace_engine.gds
0bb2c0483aa808dd2b27ad8099b33f5292087c3d8853b59771b038619f203c63  kspace_engine_compact/final/final.def
1135a6025c2714babb4f5fe0d4719a5333200dd80c043588520177c6ef1f35f9  kspace_engine_compact/gds/kspace_engine_compact.gds
