# ============================================================================
# signoff.mk : whole rebuild of both levels and their sign-off
# ============================================================================

.PHONY: signoff signoff-bank signoff-top

# Every level is built from the checkout to GDS, ECO included, then judged
# by the sign-off command and the project's own checks. A failing step does
# not stop the later ones, and the target fails if any of them failed.
signoff:
	@status=0; \
	$(MAKE) signoff-bank || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

signoff-bank:
	$(MAKE) LEVEL=sf_bank WORK=$(BUILD)/sf_bank final abstract route-picture
	signoff run signoff/sf_bank.toml

signoff-top: signoff-bank
	$(MAKE) LEVEL=sf_top WORK=$(BUILD)/sf_top final route-picture
	signoff run signoff/sf_top.toml
