# Release 2.1's partition hand-off as run R119 wrote it from commit f2d2b14
02f6ef6a1f31072ad4ee07f66523043ce307f5ee9acb1f6708f6a4767065023e  tae_head.lef
795c19be1fe5a02af5dc8db19c3b9ad5eab4ca40fd1f264bb705c48abd40c57b  tae_head.v
93986bb7cc0117a96f5c01c94d5b5160408d55838746c3a5b779bf98ccce6321  tae_head_slow.lib
6c1ee73f81f2faf56fcf631a06ceb84dc8a4efde0a16b192420512a453f6521b  tae_head_typ.lib
6ce25c08e27cf080302b3a533b3304793560e2bda1f9af7765bca65561c8d278  tae_head_fast.lib
b0f4b0ce39c8e7be4a6c499e9c0660c807bf3fb3bc2c9f59b69c577a933f9421  tae_head_shift_slow.lib
6d2166e8f33690f41786c9535b8b118a697b71b37b4175f054f5e23e1d01922f  tae_head_shift_typ.lib
ee1f8adbc7a0da70f41351a25083fe312dc24ecf6675ecefe5b6c739a1cbcf67  tae_head_shift_fast.lib
5452cac9705101eb0d86173a5fd485d43939cf17616df4ddab75281d256cbc02  tae_head_slow.spef
5452cac9705101eb0d86173a5fd485d43939cf17616df4ddab75281d256cbc02  tae_head_typ.spef
5452cac9705101eb0d86173a5fd485d43939cf17616df4ddab75281d256cbc02  tae_head_fast.spef
2aa2a32870e73ce0bd7bbde77c6dc9673aa09d6b1b5f63b653b2a9c6b7d1ad88  tae_head_func.sdc
aeeecbe3f747dcccb704f5dd6839a30728f11fd17b7e3c463e8eb20acde98867  tae_head_shift.sdc
c198f33836c6bff0810320c47bafe63dd554280319d6837b5b4d099de4d308ac  tae_head_spares.csv
