25294bbfc1f8190c7d417604dc971533  build/cid_matcher_1200/6_final.def
