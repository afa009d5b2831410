# Released base of coil_group and kspace_engine and kspace_engine_compact: run 19, commit 24304c9, read from that run's build.
# coil_group and kspace_engine keep the entries of release 1.0.1 (run 17, commit 9a035a9, the same content as run 14); kspace_engine_compact is new in release 1.1.
# Written by make base-digests (scripts/digests.py).
# The respin's change stage and make xor stop when the base that they read
# differs from these.
a2f9ecd825fe6e665a3c7664669f859784b62204eb9fb6e8bcad9d58fd0d33e0  coil_group/final/final.def
71405336172294dcfd77803fc2ef0bb83adf73d69477e90871038b85fda5add1  coil_group/final/final.odb
d867b72df81aba66208803fb7171bb524395a43f771b515effee4dff555e7cf9  coil_group/clock/chains.txt
f2e762f22b2c1dd6d27443b7c3d4d3e86d053e4c2991b2299a46279301809960  coil_group/gds/coil_group.gds
d1fbc704326fd816a7f4434356967a55246c307c96eedbf4e9dc6f28cd157902  coil_group/views/coil_group.lef
0375060b56da9f0d953da90cfc58ef2e9ae6f3db9843a4c9ac00618ab76faa79  coil_group/final/final.v
835c153186ae2859fdeaeb2c99c11af907997e21adfb8c908036138658b35835  kspace_engine/final/final.def
f3b19c0ccaee0fd04899172ea550cbf2329d0a1b677c4c74443d0b363402ded5  kspace_engine/final/final.odb
9327f45401ddb9f94e34ed154d3db6508b2c2ae1365ca06576ad38d10c7edf81  kspace_engine/clock/chains.txt
6752f94e7b7743d39edbb74e7598dc21497a25b522fd193d286ebe8cabb98de2  kspace_engine/gds/kspace_engine.gds
72a9ae606e728f568a234b448765bc0f40f5422028af883c84895fbdb592070d  kspace_engine/views/kspace_engine.lef
138a6518d88a40002174e468ee37d47c2fbdb87de4faed36ccb24c018cac72a4  kspace_engine/final/final.v
cd90bf543938f98f48bb39a3117dae61af0077c36c22387a91ae90241d93206a  kspace_engine_compact/final/final.def
fc116de6f8c705c1b33e37b85756abf6c8a11e6e058f1dd257dff06c8fb1f20c  kspace_engine_compact/final/final.odb
c3c43c90bc1abdc74ba8190db45aa506260580051ad5a5bdd5ec3ad57712b3f0  kspace_engine_compact/clock/chains.txt
a10cc7d23586b7d88b03ca1894f7e663d2f247d2c2208078e8e3fdd1d8cac8d2  kspace_engine_compact/gds/kspace_engine_compact.gds
9767d1d7763661ad770964b4c92eeee7e419ad183fdce6da0207f246dc4ecdd6  kspace_engine_compact/views/kspace_engine_compact.lef
415484943d2a0b04b4e276bbbff4bd5f6b8659bf79a491df047aaf0b3252d558  kspace_engine_compact/final/final.v
