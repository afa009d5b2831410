# Released base of both levels: run 14, commit 3a9c2cd, read from that run's build.
# Written by make base-digests (scripts/base_digests.py). The respin's change stage
# and make xor stop when the base that they read differs from these.
a2f9ecd825fe6e665a3c7664669f859784b62204eb9fb6e8bcad9d58fd0d33e0  coil_group/final/final.def
f2e762f22b2c1dd6d27443b7c3d4d3e86d053e4c2991b2299a46279301809960  coil_group/gds/coil_group.gds
d1fbc704326fd816a7f4434356967a55246c307c96eedbf4e9dc6f28cd157902  coil_group/views/coil_group.lef
0375060b56da9f0d953da90cfc58ef2e9ae6f3db9843a4c9ac00618ab76faa79  coil_group/final/final.v
835c153186ae2859fdeaeb2c99c11af907997e21adfb8c908036138658b35835  kspace_engine/final/final.def
6752f94e7b7743d39edbb74e7598dc21497a25b522fd193d286ebe8cabb98de2  kspace_engine/gds/kspace_engine.gds
72a9ae606e728f568a234b448765bc0f40f5422028af883c84895fbdb592070d  kspace_engine/views/kspace_engine.lef
138a6518d88a40002174e468ee37d47c2fbdb87de4faed36ccb24c018cac72a4  kspace_engine/final/final.v
