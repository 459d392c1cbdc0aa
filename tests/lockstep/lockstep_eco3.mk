# LOCKSTEP OF RELEASE 2.3
# Release 2.2's RTL beside release 2.3's on every run of release 2.2's locked bench, with the
# ID read and the panel clear hold set aside; the cases damage release 2.3. Builds go to
# build/lockstep_eco3.
.PHONY: test-lockstep-eco3 test-lockstep-eco3-cases

test-lockstep-eco3: lowpower-sources eco3-sources
	sh tests/lockstep/lockstep_eco3.sh

test-lockstep-eco3-cases: lowpower-sources eco3-sources
	sh tests/lockstep/lockstep_eco3.sh cases
