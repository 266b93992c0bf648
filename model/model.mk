# Protocol models and test vectors

MODEL_BUILD ?= build/model
MURPHI = bash model/run_murphi.sh

.PHONY: model model-faults model-test vectors throughput

model:
	$(MURPHI) model/call_protocol.m $(MODEL_BUILD)
	$(MURPHI) model/return_pipeline.m $(MODEL_BUILD)

# Each run re-enables a fault and passes only if the model reports it
model-faults:
	$(MURPHI) model/call_protocol.m $(MODEL_BUILD) \
	    --expect "every unanswered call has a waiting slot" FAULT_FREE_ON_TIMEOUT=1
	$(MURPHI) model/call_protocol.m $(MODEL_BUILD) \
	    --expect "tag sent while an earlier call with it is unanswered" FAULT_FREE_ON_TIMEOUT=1 CHECK_EXPECTED=0
	$(MURPHI) model/call_protocol.m $(MODEL_BUILD) \
	    --expect "thread got another thread's result" FAULT_FREE_ON_TIMEOUT=1 CHECK_EXPECTED=0 CHECK_TAG_LIVE=0
	$(MURPHI) model/return_pipeline.m $(MODEL_BUILD) \
	    --expect "every unanswered call has a waiting slot" FAULT_FREE_ON_TIMEOUT=1
	$(MURPHI) model/return_pipeline.m $(MODEL_BUILD) \
	    --expect "grant without a call to issue" FAULT_STALE_REQUEST=1

model-test:
	python3 -m model.hdu_model --self-test

vectors:
	python3 -m model.hdu_model --vectors tests/cases --seed 1
	python3 -m model.hdu_model --self-test

throughput:
	python3 model/throughput.py
