# Checks of every landing: the README's test command

.PHONY: ci

ci:
	THREADS=$(THREADS) scripts/ci_checks.sh
