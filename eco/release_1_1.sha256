d57471ec46ed3fb6eaff0a595e06add7299c9e1435293a55ba1c6f011f90bba5  final.def
57ec310815375a4a4ba749ff9a6adc9c699361014a2e725e60ed8b1841ff7bdc  final.odb
5f2c5ebbfe3b96e83ddfc1be4fc88a391b05ddc9af49ae0eaf9bb5df127d7ef2  final.v
a390e8f25d74ffbe7a08cae1f1201a9b613f3aa962536ead107fda42c1b3a4fd  final.gds
2361783b2fc57aa94fcfbf7ff196b4ffab7245cb17cbe09c97a62bba1c92c12c  ../acq_partition/final.def
9be8a8a1cfbf2aeaa56c44255981c2e412c6d0ed6061797a3642729f04f52c5e  ../acq_partition/final.gds
9e8cd7f5eaf47cb3f8f207db49520ad46800bec89899e8bfa9c0c32fbf475e5d  ../acq_partition/views/acq_partition.lef
99de3ea976758beaa20390086268813465b9d40aaa94b5f3e7986a31cbb7743b  ../acq_partition/views/acq_partition_fast.lib
4dbac9eb97db78b1efa2547ed4935a9736419da531c1fdf973f0b3f3ec8a7241  ../acq_partition/views/acq_partition_slow.lib
227bab7b4c49f3b64b65ff479a88b0c712f05f988605c68e18cfea9a73f8c5e8  ../acq_partition/views/acq_partition_typ.lib
