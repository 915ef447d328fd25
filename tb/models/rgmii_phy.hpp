// Behavioural RGMII PHY: frames into the receive pins, checked frames out of the transmit pins
#pragma once

#include <cstdint>
#include <deque>
#include <string>
#include <vector>

namespace tb {

uint32_t ethernet_crc(const uint8_t* data, size_t length);

// Appends the FCS, least significant byte first
void append_fcs(std::vector<uint8_t>& frame);

struct RgmiiRxPins {
    uint8_t rxc = 0;
    uint8_t rx_ctl = 0;
    uint8_t rxd = 0;
};

// How a frame goes out on the receive pins
struct RgmiiSend {
    unsigned gap_bytes = 12;        // idle cycles before the preamble, 12 is the minimum gap
    unsigned preamble_bytes = 7;    // 0x55 bytes before the start-of-frame delimiter
    bool append_fcs = true;         // add a correct FCS
    bool corrupt_fcs = false;       // then invert its last bit
    int error_at = -1;              // byte (after the delimiter) sent with RX_ER
};

struct RgmiiFrame {
    std::vector<uint8_t> bytes;  // destination address to the end of the payload, FCS removed
    bool fcs_ok = false;
    uint64_t start_ps = 0;       // first preamble edge
    uint64_t end_ps = 0;         // last data edge
};

class RgmiiPhy {
public:
    struct Config {
        uint64_t period_ps = 8000;
        double ppm = 0.0;              // receive clock error, the link partner's oscillator
        uint64_t start_ps = 0;         // receive clock starts here
        bool in_band_status = true;    // idle nibbles carry link up, 1000 Mb/s, full duplex (0xD)
        uint64_t setup_ps = 1000;      // transmit pins at the PHY, assumed PHY figures
        uint64_t hold_ps = 800;
        unsigned min_gap_bytes = 12;
        unsigned min_frame_bytes = 64;    // FCS included
        unsigned max_frame_bytes = 1518;
    };

    explicit RgmiiPhy(const Config& config);
    RgmiiPhy() : RgmiiPhy(Config{}) {}

    // Receive pins (PHY to FPGA). Frames are queued and sent in order.
    void send(const std::vector<uint8_t>& frame, const RgmiiSend& how = RgmiiSend{});
    uint64_t next_rx_time() const;
    bool advance_rx(uint64_t time_ps, RgmiiRxPins& pins);  // true when a pin changed
    bool rx_idle() const { return queue_.empty() && byte_index_ < 0; }
    uint64_t frames_sent() const { return frames_sent_; }
    // Stop or restart the receive clock (no link, a PHY reset, the cable
    // pulled). While it is stopped the receive pins have no events.
    void stop_rx_clock();
    void start_rx_clock(uint64_t time_ps);
    bool rx_clock_running() const { return rx_clock_running_; }

    // Transmit pins (FPGA to PHY), on every change of any of them
    void tx_pins(uint64_t time_ps, bool txc, bool tx_ctl, uint8_t txd);

    std::deque<RgmiiFrame>& received() { return received_; }
    uint64_t frames_received() const { return frames_received_; }
    bool failed() const { return !errors_.empty(); }
    const std::vector<std::string>& errors() const { return errors_; }
    std::string first_error() const { return errors_.empty() ? std::string() : errors_.front(); }

    // A frame with a bad FCS is an error unless it is expected (self-test, planted faults)
    void accept_bad_fcs(bool accept) { accept_bad_fcs_ = accept; }

private:
    struct Pending {
        std::vector<uint8_t> line;  // preamble, delimiter, frame and FCS as sent
        RgmiiSend how;
    };

    void fail(const std::string& text);
    void end_tx_frame(uint64_t time_ps);
    void start_next_frame();

    Config config_;
    double half_ps_;

    // receive side
    std::deque<Pending> queue_;
    Pending current_;
    long byte_index_ = -1;         // byte of current_ on the pins, -1 when idle
    long gap_left_ = 0;
    uint64_t half_cycle_ = 0;      // half periods since start_ps
    bool data_phase_pending_ = false;
    uint64_t frames_sent_ = 0;
    bool rx_clock_running_ = true;
    RgmiiRxPins rx_{};

    // transmit side
    bool last_txc_ = false;
    bool txc_seen_ = false;
    uint64_t last_txc_edge_ = 0;
    uint64_t last_rise_ = 0;
    uint64_t last_data_change_ = 0;
    bool last_ctl_ = false;
    uint8_t last_txd_ = 0;
    uint8_t low_nibble_ = 0;
    bool tx_enable_ = false;
    bool in_frame_ = false;
    std::vector<uint8_t> tx_bytes_;
    uint64_t tx_start_ = 0;
    uint64_t idle_cycles_ = 1000;
    bool tx_error_ = false;
    uint64_t frames_received_ = 0;
    bool accept_bad_fcs_ = false;
    std::deque<RgmiiFrame> received_;
    std::vector<std::string> errors_;
};

}  // namespace tb
