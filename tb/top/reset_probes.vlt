// =============================================================================
// reset_probes.vlt  Reset and port signals the reset tests read
// =============================================================================
`verilator_config

// Clocks and resets
public_flat_rd -module "starboard_top" -var "tile_clk"
public_flat_rd -module "starboard_top" -var "mem_clk"
public_flat_rd -module "starboard_top" -var "mem_reset"
public_flat_rd -module "starboard_top" -var "eth_tx_reset"
public_flat_rd -module "starboard_top" -var "eth_tx_clk"
public_flat_rd -module "starboard_top" -var "eth_locked"
public_flat_rd -module "starboard_top" -var "sys_locked"
public_flat_rd -module "starboard_top" -var "tile_power_reset"
public_flat_rd -module "starboard_top" -var "tile_reset_global"
public_flat_rd -module "starboard_top" -var "sdram_ready"
public_flat_rd -module "sb_shell"      -var "bus_reset"
public_flat_rd -module "sb_shell"      -var "net_reset"
public_flat_rd -module "sb_net_mac"    -var "receive_reset"

// Tile memory and register ports
public_flat_rd -module "starboard_top"   -var "mem_req_valid"
public_flat_rd -module "starboard_top"   -var "mem_req_write"
public_flat_rd -module "starboard_top"   -var "mem_req_address"
public_flat_rd -module "starboard_top"   -var "reg_request_toggle"
public_flat_rd -module "starboard_top"   -var "reg_ack_toggle"
public_flat_rd -module "starboard_top"   -var "reg_write"
public_flat_rd -module "starboard_top"   -var "reg_address"
public_flat_rd -module "sb_shell"        -var "tile_enable"
public_flat_rd -module "sb_speed_bridge" -var "request_push"

// Receive buffer and register bus
public_flat_rd -module "sb_net_rx_buffer" -var "store"
public_flat_rd -module "sb_net_rx_buffer" -var "commit"
public_flat_rd -module "sb_net_rx_buffer" -var "frame_pop"
public_flat_rd -module "sb_register_bus"  -var "link_ack"
public_flat_rd -module "sb_register_bus"  -var "console_ack"
public_flat_rd -module "sb_register_bus"  -var "console_request"

// Transmit FIFOs and the host link engine's wait for room
public_flat_rd -module "sb_net_mac"    -var "transmit_closed"
public_flat_rd -module "sb_net_mac"    -var "response_cut"
public_flat_rd -module "sb_net_mac"    -var "tx_data_valid"
public_flat_rd -module "sb_net_mac"    -var "tx_length_ready"
public_flat_rd -module "sb_net_mac"    -var "send_data_valid"
public_flat_rd -module "sb_net_mac"    -var "send_data_take"
public_flat_rd -module "sb_net_mac"    -var "send_length_valid"
public_flat_rd -module "sb_net_mac"    -var "send_length_take"
public_flat_rd -module "sb_async_fifo" -var "write_accept"
public_flat_rd -module "sb_async_fifo" -var "read_reset"
public_flat_rd -module "sb_host_link"  -var "state"
public_flat_rd -module "sb_host_link"  -var "tx_room"
