# Bad input for scripts/reset_uses.py: applied to rtl/hj_ahb_regs.v, it lets
# the PHASE_REQ refusal take the core reset's hclk copy as data
s/wire phase_write_allowed = ~phase_busy & core_active;/wire phase_write_allowed = ~phase_busy & core_rst_n;/
