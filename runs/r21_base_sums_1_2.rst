=============================================
R21: Two clean rebuilds of the 1.2 layouts
=============================================

Release 1.3 is drawn on the routed 1.2 top, so its base must be the very
layout that 1.2 released. Run R19 recorded no sums of the 1.2 DEFs. Before
the change was drawn, commit 184c71a (the design files of 1.2) was cloned
twice into fresh folders with empty build folders, and each clone ran
``make lane_pair-final vector_engine-final`` at 8 threads, both side by side
on the same machine. Each took about 25 minutes.

The sums of the two rebuilds are given below. They are equal file for
file, and ``eco/dspsf/base.md5`` records those of the DEFs and databases.

.. table:: MD5 sums of both rebuilds

   ==========================================  ================================
   File                                        MD5
   ==========================================  ================================
   ``lane_pair/final/lane_pair.def``           597b39333a20f328bc48ea77f1b45754
   ``lane_pair/final/lane_pair.odb``           bc7cfee38ff3fcce7ba6d04a9f5433d8
   ``lane_pair/final/lane_pair.v``             e4db4cff7c2bc16da299d57b821d7923
   ``vector_engine/6_place.odb``               824b620b00b1dd1b1b4299ffb783c8d9
   ``vector_engine/12_fill.odb``               1dbaf6c88e3873675c9063be6e6c584f
   ``vector_engine/final/vector_engine.def``   8b58a5adbba48ee5e9f76d6154d80d24
   ``vector_engine/final/vector_engine.odb``   53f2de038a243a93a23f1fe34824d3d9
   ``vector_engine/final/vector_engine.v``     40115fa26a40a857fd630cdcd3fe9259
   ``vector_engine/final/vector_engine.spef``  80fd952039e4ec2db1d70399a26d3fbc
   ==========================================  ================================

The partition's stream (``lane_pair/stream/lane_pair.gds``) differed
between the two rebuilds, because the stream's header holds the time at
which it was written; its shapes are compared layer by layer where a
stream is judged (run R23). The ECO stage opens the rebuilt top only when
its DEF and database match these sums, and it writes the DEF of the opened
database again and requires the same sum, so that a database that was
changed after the DEF was written stops it too.
