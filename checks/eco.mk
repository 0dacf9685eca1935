# checks of the functional ECO on the sources that eco-sources patches
.PHONY: check-eco-credit check-eco-credit-release check-eco-compare check-eco-top-bench

# slice credits with a sender that spends each credit as it arrives, on the patched RTL
check-eco-credit: eco-sources
	@tools/eco_credit.sh build/eco1/src

# the same runs on release 1.1's RTL, which loses credits, so this target fails and serves as a fail case
check-eco-credit-release: eco-sources
	@tools/eco_credit.sh .

# the patched slice against release 1.1's slice on traffic that waits for the 6 initial credits
check-eco-compare: eco-sources
	@tools/eco_compare.sh

# release 1.1's testbench, unchanged, on the patched RTL
check-eco-top-bench: eco-sources
	@tools/eco_top_bench.sh
