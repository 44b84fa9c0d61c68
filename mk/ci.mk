# Checks that run on every landing

.PHONY: test
test:
	bash checks/ci.sh
