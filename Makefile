# Tomball-FDB build and check entry points. Results go to build/, which is not committed.

NUM_CORES ?= 4

.PHONY: test model place early cases signoff views partition-views eco clean

# the landing checks, as CI runs them
test:
	bash scripts/ci.sh

# Murphi models of the update protocol (outside CI)
model:
	$(MAKE) -C model model

# test vectors from the reference model
cases:
	timeout 5m python3 model/gen_cases.py

# both partitions, then the top, through placement
place:
	$(MAKE) -C flow replica-place central-place NUM_CORES=$(NUM_CORES)
	$(MAKE) -C flow top-place NUM_CORES=$(NUM_CORES)

# every level from a clean checkout to GDS and the hand-off views, then the signoff command and
# the project's own checks (hours; outside CI)
# The partitions build side by side, each on half the cores.
PARTITION_CORES ?= $(shell expr \( $(NUM_CORES) + 1 \) / 2)

partition-views:
	$(MAKE) -C flow -j2 replica-views central-views NUM_CORES=$(PARTITION_CORES)

views: partition-views
	$(MAKE) -C flow top-views NUM_CORES=$(NUM_CORES)

# The partitions' sign-off runs go beside the top's build (scripts/signoff.sh).
signoff: partition-views
	NUM_CORES=$(NUM_CORES) bash scripts/signoff.sh

early:
	$(MAKE) -C flow replica-early central-early top-early NUM_CORES=$(NUM_CORES)

# an ECO on its level's frozen routed database, through its own sign-off run (eco/README.rst)
eco:
	$(MAKE) -f eco/Makefile all ECO=$(ECO) $(if $(LEVEL),LEVEL=$(LEVEL)) NUM_CORES=$(NUM_CORES)

clean:
	rm -rf build/*
