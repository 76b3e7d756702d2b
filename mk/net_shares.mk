# Internal signal nets within 80% of their slew and capacitance limits, at the slow corner on sign-off's
# extraction of each routed level (scripts/net_shares.tcl, flow/common/shares.tcl)
NET_SHARES = openroad -exit -no_init scripts/net_shares.tcl > $(1)/logs/net_shares.log 2>&1 || failed=1; \
  grep '^SHARE' $(1)/logs/net_shares.log

.PHONY: net-shares net-shares-eco
net-shares:
	@failed=0; \
	SHARE_LEVEL=dei_edi SHARE_ODB=$(EDI_BUILD)/6_final.odb \
	  SHARE_SPEF=build/signoff/dei_edi/parasitics/slow_1p08V_125C.spef $(call NET_SHARES,$(EDI_BUILD)); \
	SHARE_LEVEL=almere_dei CHIP_DIR=$(CHIP_DIR) \
	  SHARE_SPEF=build/signoff/almere_dei/parasitics/slow_1p08V_125C.spef $(call NET_SHARES,$(CHIP_DIR)); \
	exit $$failed

net-shares-eco:
	@failed=0; \
	SHARE_LEVEL=almere_dei CHIP_DIR=$(ECO_DIR) \
	  SHARE_SPEF=build/signoff/almere_dei_eco/parasitics/slow_1p08V_125C.spef $(call NET_SHARES,$(ECO_DIR)); \
	exit $$failed
