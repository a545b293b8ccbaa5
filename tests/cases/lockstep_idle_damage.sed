# ============================================================================
# lockstep_idle_damage.sed : wide bank holds its response between lookups
# ============================================================================
# The response data keeps its last value while rsp_valid is low. The
# testbench reads rsp_data only with rsp_valid, so only the lockstep sees it.
s/      rsp_data <= '0;/      rsp_data <= rsp_data;/
