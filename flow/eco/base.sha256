# Released base of coil_group and kspace_engine and kspace_engine_compact: run 23, commit 2f0d3b2, read from that run's build.
# coil_group keeps the entries of release 1.0.1 (run 17, commit 9a035a9, the same content as run 14); both tops are laid out anew from the RTL of commit 12a4f8e, with the port register skew stage.
# Written by make base-digests (scripts/digests.py).
# The respin's change stage and make xor stop when the base that they read
# differs from these.
a2f9ecd825fe6e665a3c7664669f859784b62204eb9fb6e8bcad9d58fd0d33e0  coil_group/final/final.def
71405336172294dcfd77803fc2ef0bb83adf73d69477e90871038b85fda5add1  coil_group/final/final.odb
d867b72df81aba66208803fb7171bb524395a43f771b515effee4dff555e7cf9  coil_group/clock/chains.txt
f2e762f22b2c1dd6d27443b7c3d4d3e86d053e4c2991b2299a46279301809960  coil_group/gds/coil_group.gds
d1fbc704326fd816a7f4434356967a55246c307c96eedbf4e9dc6f28cd157902  coil_group/views/coil_group.lef
0375060b56da9f0d953da90cfc58ef2e9ae6f3db9843a4c9ac00618ab76faa79  coil_group/final/final.v
3340106bd9c0150a2aa88eb74a92e8cf5f6470dcfbf11cb2a05f209a33176b48  kspace_engine/final/final.def
ce67e2096cca44cf58211ed97e2603a569253d850343660a00349913d648753b  kspace_engine/final/final.odb
ceb4c1e5f7bce20e0d0bd8f1beb2914a3ddfe340f40c9823194b660357104895  kspace_engine/clock/chains.txt
8eec65410a11eb0e659a606234cd048539c082c6e4aa4df541db237aa3559bd2  kspace_engine/gds/kspace_engine.gds
b982c5bc7d34e2aecd166433bccba2b0908f4e9b33f5e425f2b82a93b527b57c  kspace_engine/views/kspace_engine.lef
709ed9bc3e7465b8a876bce26121654f42de84cddf511909f4533ddf5abcf72b  kspace_engine/final/final.v
60582b41f39c4a2feeccf1e5d13b53ec7c60c9a69b9b20b39cca722c4e679b45  kspace_engine_compact/final/final.def
74668c9ab94126781981c52f88bca3802955452d17a895ef17e4c7fc2394f99b  kspace_engine_compact/final/final.odb
d1aeea76f80d37e2e694fe3ce723cf89161892742c4d661fc33ec4433df39971  kspace_engine_compact/clock/chains.txt
23acef31812d5203e1e2f20d265745bf609446e14c7c9c951826cb1fa1ca4836  kspace_engine_compact/gds/kspace_engine_compact.gds
035f71c659f69077e0bbfc6003dc2477b726ff0b5dc80924b85243cb94a68c1d  kspace_engine_compact/views/kspace_engine_compact.lef
936d32fb8f48bdd67462ae982cc99c090c30be6d5212e7f99103df42e41d9042  kspace_engine_compact/final/final.v
