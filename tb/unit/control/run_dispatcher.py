#!/usr/bin/env python3
# =============================================================================
# run_dispatcher.py        Build and run the dispatcher with its arbiter
# =============================================================================

import run

run.BENCHES["dispatcher"] = {
    "top": "tb_dispatcher",
    "module": "test_store_port",
    "sources": ["tb/unit/control/tb_dispatcher.v", "rtl/tile/control/sb_dispatcher.v",
                "rtl/tile/control/sb_dispatch_placer.v", "rtl/tile/fabric/sb_tile_memory_arbiter.v",
                "rtl/asic/sb_sram_1r1w.v", "rtl/asic/sb_register_file.v"],
}

if __name__ == "__main__":
    run.main()
