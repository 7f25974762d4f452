# ----------------------------------------------------------------------------
# stage.mk    Content stamps that decide whether a stage runs
# ----------------------------------------------------------------------------

ifndef STAGE_MK
STAGE_MK := 1

# $(call stage,STAMP,INPUTS,OUTPUTS,COMMAND) runs COMMAND unless the recipe
# and the content of every input match the last run that finished, and its
# outputs are still there. Dates play no part.
define stage
	@mkdir -p $(dir $(1))
	@digest=$$( { echo '$(subst ','\'',$(4))'; cat $(2); } | sha256sum | cut -c1-64 ) || exit 1; \
	if [ "$$(cat $(1).sha256 2>/dev/null)" = "$$digest" ] && ls $(3) > /dev/null 2>&1; then \
		echo "$(notdir $(1)): inputs unchanged"; \
	else \
		rm -f $(1).sha256; \
		echo "$(notdir $(1)): running"; \
		$(4) && echo $$digest > $(1).sha256; \
	fi
endef

# Every layout stage reads these through flow/common.tcl.
FLOW_COMMON_IN := flow/common.tcl flow/checks.tcl flow/libraries.tcl

endif
