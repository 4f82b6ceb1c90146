export MODEL_BUILD := $(abspath $(CURDIR)/../build/model)
export THREADS ?= 2
export TIMEOUT ?= 300

CHECK := ./check.sh
CHECK_PIPELINE := THREADS=3 ./check.sh

.NOTPARALLEL:
.PHONY: model messages pipeline

model: messages pipeline

# MESSAGE MODEL
# The passing runs use the mirror return rule. Each other rule is kept as a
# variant that must still show its counterexample.
messages:
	$(CHECK) fc_credits fc_messages.m pass
	$(CHECK) fc_order fc_messages.m pass VCS=1 TYPES=2 MAX_DATA=0
	$(CHECK) fc_newest_view fc_messages.m "quiescent dedicated credits never below" RETURN_RULE=0 CHECK_EXACT=false CHECK_SHARED=false
	$(CHECK) fc_newest_view_split fc_messages.m "quiescent split is the initial one" RETURN_RULE=0
	$(CHECK) fc_always_dedicated fc_messages.m "quiescent shared credits never below" RETURN_RULE=1 CHECK_EXACT=false
	$(CHECK) fc_dedicated_first fc_messages.m "quiescent dedicated credits never below" RETURN_RULE=2 CHECK_EXACT=false CHECK_SHARED=false
	$(CHECK) fc_no_barrier fc_messages.m "NP passed an older P" VCS=1 TYPES=2 MAX_DATA=0 BARRIERS=false

# PIPELINE MODEL
# The safety runs are complete at two queues. Three queues, where the quad
# skew differs, run bounded to the first cycles after reset, and the drain
# liveness runs with two pairs because its proof does not finish at three.
pipeline:
	$(CHECK_PIPELINE) bp_quads buffer_pipeline.m pass CHECK_DRAIN=false
	$(CHECK_PIPELINE) bp_drain buffer_pipeline.m pass PAIRS=2
	$(CHECK_PIPELINE) bp_skew buffer_pipeline.m pass QUEUES=3 PAIRS=4 WQ_DEPTH=3 WQ_THRESHOLD=1 CHECK_DRAIN=false --bound=7
	$(CHECK_PIPELINE) bp_skip buffer_pipeline.m pass S1_RULE=2 CHECK_DRAIN=false
	$(CHECK_PIPELINE) bp_no_s1 buffer_pipeline.m "egress sent a DW that did not arrive there" S1_RULE=0 CHECK_DRAIN=false
	$(CHECK_PIPELINE) bp_no_s2 buffer_pipeline.m "egress left a pair without its next pair" S2_RULE=false CHECK_DRAIN=false
	$(CHECK_PIPELINE) bp_depth_one buffer_pipeline.m "write queue overflow" WQ_DEPTH=1 CHECK_DRAIN=false
	$(CHECK_PIPELINE) bp_threshold_full buffer_pipeline.m "write queue overflow" WQ_THRESHOLD=2 CHECK_DRAIN=false
	$(CHECK_PIPELINE) bp_no_threshold buffer_pipeline.m "write queue overflow" WQ_THRESHOLD=3 CHECK_DRAIN=false
	$(CHECK_PIPELINE) bp_skew_depth_two buffer_pipeline.m "write queue overflow" QUEUES=3 CHECK_DRAIN=false --bound=8
