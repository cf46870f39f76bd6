`verilator_config
// Only the harness is visible to the tests, so the design stays optimised
public_flat_rw -module "system_harness" -var "*"
public_flat_rw -module "rgmii_source" -var "*"
public_flat_rw -module "rgmii_sink" -var "*"
public_flat_rw -module "sdram_storage" -var "*"
public_flat_rw -module "lane_probe" -var "*"
public_flat_rw -module "rate_probe" -var "*"
public_flat_rw -module "rate_channel" -var "*"
