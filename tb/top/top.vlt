// =============================================================================
// top.vlt  Signals the top-level tests reach through VPI
// =============================================================================
`verilator_config

// Only the testbench and the PHY model are public, because making every
// design signal public puts them all in one symbol table constructor that
// takes the C++ compiler half an hour.
public_flat_rw -module "tb_top" -var "*"
public_flat_rw -module "rgmii_phy_model" -var "*"
