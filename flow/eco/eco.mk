# ECO stage: placeholder until the stage's scripts exist
.PHONY: eco
eco:
	@echo "eco: the ECO stage is not written yet"; false
