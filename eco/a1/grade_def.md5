fde3bed5e605e58791a5e7ff22d40299  build/cid_matcher_1200/6_final.def
