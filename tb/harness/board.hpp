// The board around the device: SDRAM, Ethernet PHY, configuration flash and the PROGRAMN net
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "rgmii_phy.hpp"
#include "sdram_model.hpp"
#include "spi_flash.hpp"

namespace tb {

// Device outputs as the harness reads them after an evaluation
struct BoardOutputs {
    bool sdram_clk = false;
    SdramPins sdram;
    bool rgmii_txc = false;
    bool rgmii_tx_ctl = false;
    uint8_t rgmii_txd = 0;
    bool flash_clock = false;
    bool flash_cs_n = true;
    bool flash_mosi = false;
    bool reboot_pull = false;
    bool trigger_out = false;
};

// Device inputs the board drives
struct BoardInputs {
    uint16_t sdram_dq = 0;
    RgmiiRxPins rgmii;
    bool flash_miso = true;
};

struct BoardEvent {
    uint64_t time_ps;
    std::string what;
};

class Board {
public:
    Board(const SdramTiming& sdram_timing, const RgmiiPhy::Config& phy_config, const SpiFlashConfig& flash_config,
          uint64_t seed);

    uint64_t next_time(uint64_t now) const;
    BoardInputs inputs(uint64_t time_ps, uint16_t design_dq, uint16_t design_dq_enable);
    void outputs(uint64_t time_ps, const BoardOutputs& out);

    // The mem domain went into reset, so its SDRAM controller starts again
    void mem_reset(uint64_t time_ps);

    // First model error, empty when none
    std::string failure() const;

    SdramModel sdram;
    RgmiiPhy phy;
    SpiFlash flash;

    // reboot_n pulls and the image the device would load at each
    std::vector<BoardEvent> reboots;
    std::vector<BootResult> boots;
    // trigger_out pulses with their lengths
    std::vector<std::pair<uint64_t, uint64_t>> trigger_pulses;

private:
    BoardOutputs last_{};
    bool first_ = true;
    uint16_t bus_hold_ = 0;
    uint64_t trigger_rise_ = 0;
};

}  // namespace tb
