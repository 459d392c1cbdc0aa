# A clock buffer drops out of the clock group, so the groups no longer match sign-off's figures.
# Expected: power table: FAIL the clock group of power/clocks.log adds up to 0.1101 mW
grep -v '^GROUP clock clkbuf_0_core$' run/power/clocks.log > cut.log
mv cut.log run/power/clocks.log
