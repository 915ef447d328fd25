#include "board.hpp"

#include <algorithm>

namespace tb {

Board::Board(const SdramTiming& sdram_timing, const RgmiiPhy::Config& phy_config, const SpiFlashConfig& flash_config,
             uint64_t seed)
    : sdram(sdram_timing, seed), phy(phy_config), flash(flash_config) {
}

uint64_t Board::next_time(uint64_t now) const {
    uint64_t next = phy.next_rx_time();
    next = std::min(next, sdram.next_drive_change(now));
    next = std::min(next, flash.next_miso_change(now));
    return next;
}

BoardInputs Board::inputs(uint64_t time_ps, uint16_t design_dq, uint16_t design_dq_enable) {
    BoardInputs in;
    SdramDrive device = sdram.drive(time_ps);

    // Bits nobody drives keep their last value, as a floating bus does for a
    // while. Changing them on every evaluation would set off the DELAYF
    // models of the read capture at every step. A read taken outside the
    // device's window still sees its output changing (the model drives
    // garbage between words).
    uint16_t undriven = static_cast<uint16_t>(~(device.enable | design_dq_enable));
    in.sdram_dq = static_cast<uint16_t>((device.value & device.enable) | (design_dq & design_dq_enable & ~device.enable) |
                                        (bus_hold_ & undriven));
    bus_hold_ = in.sdram_dq;

    phy.advance_rx(time_ps, in.rgmii);
    in.flash_miso = flash.miso(time_ps);
    return in;
}

void Board::outputs(uint64_t time_ps, const BoardOutputs& out) {
    if (first_) {
        last_ = out;
        first_ = false;
    }

    // SDRAM: commands at the rising clock with the pins from before it
    if (out.sdram_clk && !last_.sdram_clk) sdram.clock_edge(time_ps, last_.sdram);
    const SdramPins& a = out.sdram;
    const SdramPins& b = last_.sdram;
    if (a.cke != b.cke || a.cs_n != b.cs_n || a.ras_n != b.ras_n || a.cas_n != b.cas_n || a.we_n != b.we_n || a.ba != b.ba ||
        a.address != b.address || a.dqm != b.dqm || a.dq != b.dq || a.dq_enable != b.dq_enable)
        sdram.pins_changed(time_ps, out.sdram);

    if (out.rgmii_txc != last_.rgmii_txc || out.rgmii_tx_ctl != last_.rgmii_tx_ctl || out.rgmii_txd != last_.rgmii_txd)
        phy.tx_pins(time_ps, out.rgmii_txc, out.rgmii_tx_ctl, out.rgmii_txd);

    if (out.flash_clock != last_.flash_clock || out.flash_cs_n != last_.flash_cs_n || out.flash_mosi != last_.flash_mosi)
        flash.pins(time_ps, out.flash_cs_n, out.flash_clock, out.flash_mosi);

    if (out.reboot_pull && !last_.reboot_pull) {
        reboots.push_back({time_ps, "reboot_n pulled low"});
        boots.push_back(boot_select(flash));
    }
    if (out.trigger_out && !last_.trigger_out) trigger_rise_ = time_ps;
    if (!out.trigger_out && last_.trigger_out) trigger_pulses.push_back({trigger_rise_, time_ps - trigger_rise_});
    last_ = out;
}

void Board::mem_reset(uint64_t time_ps) {
    (void)time_ps;
    sdram.controller_reset();
}

std::string Board::failure() const {
    if (sdram.failed()) return sdram.first_error();
    if (phy.failed()) return phy.first_error();
    if (flash.failed()) return flash.first_error();
    return {};
}

}  // namespace tb
