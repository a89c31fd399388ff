# Murphi models of the connection table and slot protocol, run outside CI

MODEL_RUN := model/murphi/run.sh

.PHONY: model model-faults

model:
	$(MODEL_RUN) table_messages
	$(MODEL_RUN) pipeline

# every planted fault must make its model fail
model-faults:
	$(MODEL_RUN) table_messages faults
	$(MODEL_RUN) pipeline faults
