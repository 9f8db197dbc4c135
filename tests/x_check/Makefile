# Four-state check of fdb_top after reset, in Icarus

# another RTL tree can be checked with RTL_ROOT=/path/to/rtl
RTL_ROOT ?=

.PHONY: check
check:
	timeout 12m bash run.sh $(RTL_ROOT)
