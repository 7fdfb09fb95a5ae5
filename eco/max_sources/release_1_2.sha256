79df8aee7c103924135d5dc14c02477896d1bdca92750017aed252e127d4fce6  build/mos/final/mos.def
10fb685e847acbb4f833c2d26a27e555e7c3b6fdb4b0bf87ca715124b11e21b2  build/mos/final/mos.v
abdc428ab014e558b0d87b7f20caaa6ac784ddc08456cfd052c266a2618638c7  build/mos_east/final/mos.def
36915faba3e14b97a6f5d4f1d4a00d80390ddd8b64284830597642ef30d887d2  build/mos_east/final/mos.v
