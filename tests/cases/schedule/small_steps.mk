# Small steps for the scheduler cases

big-a big-b:
	@echo "$@: start"; sleep 3; echo "$@: end"

small after-a late-small:
	@echo "$@: start"; sleep 1; echo "$@: end"

broken:
	@echo "$@: fails on purpose"; exit 1

after-broken:
	@echo "$@: must not run"
