#include "rgmii_phy.hpp"

#include <cmath>
#include <cstdio>

namespace tb {

uint32_t ethernet_crc(const uint8_t* data, size_t length) {
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; ++i) {
        crc ^= data[i];
        for (unsigned bit = 0; bit < 8; ++bit) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
    }
    return ~crc;
}

void append_fcs(std::vector<uint8_t>& frame) {
    uint32_t crc = ethernet_crc(frame.data(), frame.size());
    for (unsigned i = 0; i < 4; ++i) frame.push_back(static_cast<uint8_t>(crc >> (8 * i)));
}

namespace {

constexpr uint8_t preamble_byte = 0x55;
constexpr uint8_t delimiter_byte = 0xD5;
constexpr uint8_t link_status_nibble = 0xD;  // link up, 1000 Mb/s, full duplex

std::string microseconds(uint64_t time_ps) {
    char text[32];
    std::snprintf(text, sizeof text, "%.3f us", static_cast<double>(time_ps) * 1e-6);
    return text;
}

}  // namespace

RgmiiPhy::RgmiiPhy(const Config& config)
    : config_(config), half_ps_(static_cast<double>(config.period_ps) / 2.0 / (1.0 + config.ppm * 1e-6)) {}

void RgmiiPhy::fail(const std::string& text) {
    if (errors_.size() < 20) errors_.push_back("rgmii: " + text);
}

void RgmiiPhy::send(const std::vector<uint8_t>& frame, const RgmiiSend& how) {
    Pending pending;
    pending.how = how;
    pending.line.assign(how.preamble_bytes, preamble_byte);
    pending.line.push_back(delimiter_byte);
    std::vector<uint8_t> body = frame;
    if (how.append_fcs) append_fcs(body);
    if (how.corrupt_fcs && !body.empty()) body.back() ^= 0x80;
    pending.line.insert(pending.line.end(), body.begin(), body.end());
    queue_.push_back(std::move(pending));
}

// Event i of the receive side falls at start + i quarter periods. Even events
// change the data a quarter period ahead of the clock edge they belong to, so
// the clock arrives centred on the data as from a PHY with its receive delay
// on. Odd events are the clock edges, rising when (i - 1) / 2 is even.
uint64_t RgmiiPhy::next_rx_time() const {
    if (!rx_clock_running_) return UINT64_MAX;
    return config_.start_ps + static_cast<uint64_t>(std::llround(static_cast<double>(half_cycle_) * half_ps_ / 2.0));
}

void RgmiiPhy::stop_rx_clock() {
    rx_clock_running_ = false;
    rx_.rxc = 0;
}

void RgmiiPhy::start_rx_clock(uint64_t time_ps) {
    if (rx_clock_running_) return;
    rx_clock_running_ = true;
    // the next data event at or after time_ps, so the clock restarts on a whole cycle
    uint64_t event = 0;
    if (time_ps > config_.start_ps)
        event = static_cast<uint64_t>(std::ceil(static_cast<double>(time_ps - config_.start_ps) / (half_ps_ / 2.0)));
    half_cycle_ = (event + 3) / 4 * 4;
}

void RgmiiPhy::start_next_frame() {
    current_ = std::move(queue_.front());
    queue_.pop_front();
    byte_index_ = 0;
    ++frames_sent_;
}

bool RgmiiPhy::advance_rx(uint64_t time_ps, RgmiiRxPins& pins) {
    bool changed = false;
    while (next_rx_time() <= time_ps) {
        uint64_t event = half_cycle_++;
        RgmiiRxPins before = rx_;
        if (event % 2 == 1) {
            rx_.rxc = ((event - 1) / 2) % 2 == 0;
        } else {
            bool rising = (event / 2) % 2 == 0;
            if (rising) {
                // next byte, or the gap before the next frame
                if (byte_index_ >= 0 && ++byte_index_ >= static_cast<long>(current_.line.size())) {
                    byte_index_ = -1;
                    gap_left_ = 0;
                }
                if (byte_index_ < 0 && !queue_.empty()) {
                    if (gap_left_ < static_cast<long>(queue_.front().how.gap_bytes)) ++gap_left_;
                    else start_next_frame();
                }
                if (byte_index_ < 0 && queue_.empty() && gap_left_ < 1000) ++gap_left_;
            }
            if (byte_index_ >= 0) {
                uint8_t byte = current_.line[static_cast<size_t>(byte_index_)];
                long data_index = byte_index_ - static_cast<long>(current_.how.preamble_bytes) - 1;
                bool error = current_.how.error_at >= 0 && data_index == current_.how.error_at;
                rx_.rxd = rising ? (byte & 0xF) : (byte >> 4);
                rx_.rx_ctl = rising ? 1 : static_cast<uint8_t>(1 ^ (error ? 1 : 0));
            } else {
                rx_.rxd = config_.in_band_status ? link_status_nibble : 0;
                rx_.rx_ctl = 0;
            }
        }
        if (before.rxc != rx_.rxc || before.rxd != rx_.rxd || before.rx_ctl != rx_.rx_ctl) changed = true;
    }
    pins = rx_;
    return changed;
}

void RgmiiPhy::tx_pins(uint64_t time_ps, bool txc, bool tx_ctl, uint8_t txd) {
    txd &= 0xF;
    bool data_changed = tx_ctl != last_ctl_ || txd != last_txd_;
    bool edge = txc != last_txc_;

    if (data_changed && txc_seen_ && time_ps - last_txc_edge_ < config_.hold_ps)
        fail("transmit hold time at " + microseconds(time_ps) + ": TXD or TX_CTL changed " +
             std::to_string(time_ps - last_txc_edge_) + " ps after a TXC edge, needs " +
             std::to_string(config_.hold_ps) + " ps");

    if (edge) {
        // data taken at this edge is the value from before it
        if (txc_seen_ && (last_data_change_ > last_txc_edge_ || data_changed) &&
            time_ps - (data_changed ? time_ps : last_data_change_) < config_.setup_ps)
            fail("transmit setup time at " + microseconds(time_ps) + ": TXD or TX_CTL changed " +
                 std::to_string(time_ps - (data_changed ? time_ps : last_data_change_)) +
                 " ps before a TXC edge, needs " + std::to_string(config_.setup_ps) + " ps");
        if (txc) {
            if (txc_seen_ && last_rise_ != 0) {
                double period = static_cast<double>(time_ps - last_rise_);
                double nominal = static_cast<double>(config_.period_ps);
                if (period < 2 * nominal && std::fabs(period - nominal) > 0.01 * nominal)
                    fail("TXC period " + std::to_string(time_ps - last_rise_) + " ps at " + microseconds(time_ps));
            }
            last_rise_ = time_ps;
            tx_enable_ = last_ctl_;
            low_nibble_ = last_txd_;
        } else if (last_rise_ != 0) {
            bool error = last_ctl_ != tx_enable_;
            uint8_t byte = static_cast<uint8_t>(low_nibble_ | (last_txd_ << 4));
            if (tx_enable_) {
                if (!in_frame_) {
                    in_frame_ = true;
                    tx_bytes_.clear();
                    tx_start_ = last_rise_;
                    tx_error_ = false;
                    if (idle_cycles_ < config_.min_gap_bytes)
                        fail("transmit gap of " + std::to_string(idle_cycles_) + " cycles before the frame at " +
                             microseconds(time_ps) + ", needs " + std::to_string(config_.min_gap_bytes));
                }
                tx_bytes_.push_back(byte);
                if (error) tx_error_ = true;
            } else {
                if (in_frame_) end_tx_frame(time_ps);
                if (error) fail("TX_ER without TX_EN (carrier extension) at " + microseconds(time_ps));
                ++idle_cycles_;
            }
        }
        last_txc_edge_ = time_ps;
        txc_seen_ = true;
    }
    if (data_changed) last_data_change_ = time_ps;
    last_txc_ = txc;
    last_ctl_ = tx_ctl;
    last_txd_ = txd;
}

void RgmiiPhy::end_tx_frame(uint64_t time_ps) {
    in_frame_ = false;
    idle_cycles_ = 0;
    std::string where = "frame sent at " + microseconds(tx_start_);
    if (tx_error_) fail(where + " carries TX_ER");
    size_t preamble = 0;
    while (preamble < tx_bytes_.size() && tx_bytes_[preamble] == preamble_byte) ++preamble;
    if (preamble != 7 || preamble >= tx_bytes_.size() || tx_bytes_[preamble] != delimiter_byte) {
        char text[160];
        std::snprintf(text, sizeof text, ": preamble of %zu bytes and delimiter 0x%02x, expected 7 bytes of 0x55 and 0xd5",
                      preamble, preamble < tx_bytes_.size() ? tx_bytes_[preamble] : 0);
        fail(where + text);
        return;
    }
    std::vector<uint8_t> body(tx_bytes_.begin() + static_cast<long>(preamble) + 1, tx_bytes_.end());
    if (body.size() < config_.min_frame_bytes || body.size() > config_.max_frame_bytes)
        fail(where + ": " + std::to_string(body.size()) + " bytes with FCS, outside " +
             std::to_string(config_.min_frame_bytes) + " to " + std::to_string(config_.max_frame_bytes));
    RgmiiFrame frame;
    frame.start_ps = tx_start_;
    frame.end_ps = time_ps;
    if (body.size() >= 4) {
        uint32_t crc = ethernet_crc(body.data(), body.size() - 4);
        uint32_t sent = 0;
        for (unsigned i = 0; i < 4; ++i) sent |= uint32_t(body[body.size() - 4 + i]) << (8 * i);
        frame.fcs_ok = crc == sent;
        body.resize(body.size() - 4);
    }
    if (!frame.fcs_ok && !accept_bad_fcs_) fail(where + ": bad FCS");
    frame.bytes = std::move(body);
    ++frames_received_;
    received_.push_back(std::move(frame));
}

}  // namespace tb
