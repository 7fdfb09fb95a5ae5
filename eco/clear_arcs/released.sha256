ee54783b17304b94d1bd144a9db12963557bb44c22265f0d029cbbd615c758ce  build/mos_east/metal_final/mos.def
dd01414905bf6f75b7a7e860d7d816c21f72cbc52983bf68b6c7089394a6b56d  build/mos_east/metal_final/mos.v
c15914ceb3a17a732d4bed6a6a08ea24ed44a134b8b4ac9be5e8e9f7d0397ada  build/mos_fast/final/mos.def
71a39bdded1458d6eda1e5220dee864aa4ffb91e12c84ea28cd7c5d7cb427017  build/mos_fast/final/mos.v
ce1f1150d3f1e63d9aa0bd8dc100704a812801766c267635529afc749e1bf91d  build/mos_lite/final/mos.def
e284a3c31818fb37a404b4559b4e8f9db15c8a0ba57535ba6fc8228be823532f  build/mos_lite/final/mos.v
