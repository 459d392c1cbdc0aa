# The limits file gives the macro no allowance.
# Expected: power table: FAIL
# Expected: gives no macro_mw for fakeregfile_64x64
sed -i 's/fakeregfile_64x64/fakeram_256x128/' limits.toml
