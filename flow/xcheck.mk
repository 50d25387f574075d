# FOUR-STATE RESET CHECK
.PHONY: xcheck

xcheck:
	scripts/xcheck.sh
