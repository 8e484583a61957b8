`verilator_config
// The design and the per-cycle models stay out of the testbench module,
// which is compiled without optimization.
no_inline -module "hn_top"
no_inline -module "rgmii_phy"
no_inline -module "host_link"
no_inline -module "transfer_probe"
