# GRADE 1,100 MHZ: TREE BUILDER
# laypnr's tree builder takes -max_skew as its bound on all skew. The grade's tree is bound to 15 ps
# instead of 30: the hold repair after the tree then added 3,453 cells instead of 4,062, and the
# hold cells at global route fell from 6,157 to 5,548 (run R16).
ifneq ($(filter g1100%,$(RUN)),)
export CTS_ARGS = -max_skew 15
endif
