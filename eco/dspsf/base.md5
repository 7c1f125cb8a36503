# MD5 sums of the release 1.2 layouts (commit 184c71a), rebuilt twice from clean checkouts at 8 threads (run R21)
597b39333a20f328bc48ea77f1b45754  build/lane_pair/final/lane_pair.def
bc7cfee38ff3fcce7ba6d04a9f5433d8  build/lane_pair/final/lane_pair.odb
8b58a5adbba48ee5e9f76d6154d80d24  build/vector_engine/final/vector_engine.def
53f2de038a243a93a23f1fe34824d3d9  build/vector_engine/final/vector_engine.odb
