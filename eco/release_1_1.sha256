63c61e808123f1162582e67dce441979137ddecd0977b8c3673973480bf814ef  6_final.gds
97d9fe1aaaacec70dcd8aad0d6a3176e9dfee3374c638ad44e0c6406d47f9b9f  6_final.v
0e8649bdb05fd3bcbf751bd6d42374852f66c407670a10438dff740b7e38c6e3  views/chalk_csu_pwr.v
