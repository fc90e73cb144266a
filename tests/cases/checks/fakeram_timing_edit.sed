# Bad input for scripts/sram_power_free_lib.py --check: applied to the kit's
# fakeram_256x64 view, it shortens the read delay and keeps the power
s/"0\.218, 0\.218"/"0.118, 0.118"/
