# Functions that eco/top.tcl patches, as net_match.py targets
# config_valid: cfg_regs sends a partition register or an IRF entry
config_valid=(r("u_cfg_regs.state[0]") & r("u_cfg_regs.state[1]")) & (r("u_cfg_regs.table_write") | ((r("u_cfg_regs.pending_address[0]") & ~r("u_cfg_regs.pending_address[1]") & ~r("u_cfg_regs.pending_address[2]") & ~r("u_cfg_regs.pending_address[3]") & ~r("u_cfg_regs.pending_address[4]") & ~r("u_cfg_regs.pending_address[5]") & ~r("u_cfg_regs.pending_address[6]") & ~r("u_cfg_regs.pending_address[7]")) | (~r("u_cfg_regs.pending_address[0]") & r("u_cfg_regs.pending_address[1]") & ~r("u_cfg_regs.pending_address[2]") & ~r("u_cfg_regs.pending_address[3]") & ~r("u_cfg_regs.pending_address[4]") & ~r("u_cfg_regs.pending_address[5]") & ~r("u_cfg_regs.pending_address[6]") & ~r("u_cfg_regs.pending_address[7]")) | (r("u_cfg_regs.pending_address[0]") & r("u_cfg_regs.pending_address[1]") & ~r("u_cfg_regs.pending_address[2]") & ~r("u_cfg_regs.pending_address[3]") & ~r("u_cfg_regs.pending_address[4]") & ~r("u_cfg_regs.pending_address[5]") & ~r("u_cfg_regs.pending_address[6]") & ~r("u_cfg_regs.pending_address[7]"))))
