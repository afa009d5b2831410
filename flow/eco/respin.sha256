# Released respin of coil_group and kspace_engine and kspace_engine_compact: run 19, commit 24304c9, read from that run's build.
# coil_group and kspace_engine keep the entries of the respin of release 1.0.1 (run 17, commit 9a035a9); kspace_engine_compact is new in release 1.1.
# Written by make respin-digests (scripts/digests.py).
# make check-respin compares a built respin with these.
31b22bf69243c6e6e3fbed6e6a336e87bbf6ed1d2cd6daa2038dc4c791a991b3  coil_group/final/final.def
4e076e7b1bd44632f819956ad464bab416c21674973e6c76660521aa8c006aa4  coil_group/gds/coil_group.gds
0339e4ae2e74d032506fd55358b73d706b2a2712207c08d2cd9b02c3d6ac9460  coil_group/views/coil_group_SS.lib
7fbebe50a5335d2adf2a72d0c9411370497b4f55e8e744827597e3e48cf1356c  coil_group/views/coil_group_FF.lib
7ef78f7c3fbc0c1cf5baa0890adc85f716b831534ef52c98755ef3f26020590a  kspace_engine/final/final.def
dfab52378182f9ab674605e7bb9085da0ac85f856a2660477c8601abb895559a  kspace_engine/gds/kspace_engine.gds
7e76b545a079747b9479a486d38b2510e78c2d80ace35527657264ab4ce55e1d  kspace_engine_compact/final/final.def
be30b174a617fdd7a6cdfc5ada496c3908327d1267828d189e2aefb383636210  kspace_engine_compact/gds/kspace_engine_compact.gds
