// Host interface unit bench: RGMII frames through the PHY model into host_unit
//
// usage: host_bench SCENARIO [SEED]
// Each scenario drives frames at the RGMII pins, models the SDRAM host port,
// the flash command port and an MDIO PHY, and checks every response and
// register effect. HOST_BENCH_FLIP=1 flips one expected value, which must fail.

#include "Vhost_bench.h"
#include "rgmii_phy.hpp"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <map>
#include <optional>
#include <random>
#include <string>
#include <vector>

namespace {

constexpr uint64_t mem_half_ps = 4000;
constexpr uint64_t core_half_ps = 5556;

constexpr uint8_t our_mac[6] = {0x02, 0x00, 0x5A, 0x00, 0x00, 0x01};
constexpr uint8_t host_mac[6] = {0x02, 0x00, 0x00, 0x00, 0x00, 0x99};
constexpr uint32_t our_ip = 0xC0A80A0A;
constexpr uint32_t host_ip = 0xC0A80A01;
constexpr uint16_t our_port = 17000;
constexpr uint16_t host_port = 50000;

enum Status : uint8_t { OK = 0, BUSY = 1, STATE_LOST = 2, OUT_OF_ORDER = 3, STALE = 4, BAD_REQUEST = 5 };
enum Opcode : uint8_t { READ = 1, WRITE = 2, BURST_READ = 3, BURST_WRITE = 4, OPEN = 0x10, FLASH = 0x20, REBOOT = 0x30 };

constexpr uint32_t write_count_address = 0x1040;
constexpr uint32_t count_action_address = 0x1044;

struct Request {
    uint16_t magic = 0x5341;
    uint8_t version = 1;
    uint8_t opcode = READ;
    uint32_t host_nonce = 0;
    uint32_t bridge_nonce = 0;
    uint32_t sequence = 0;
    uint32_t address = 0;
    uint16_t length = 1;
    uint8_t flash_code = 0;
    std::vector<uint32_t> payload;
    int truncate = -1;  // datagram bytes, -1 for all
};

struct Response {
    uint8_t opcode = 0;
    uint32_t host_nonce = 0;
    uint32_t bridge_nonce = 0;
    uint32_t sequence = 0;
    uint8_t status = 0;
    uint16_t length = 0;
    std::vector<uint32_t> payload;
};

void put16(std::vector<uint8_t>& b, uint16_t v) {
    b.push_back(v >> 8);
    b.push_back(v & 0xFF);
}
void put32(std::vector<uint8_t>& b, uint32_t v) {
    put16(b, v >> 16);
    put16(b, v & 0xFFFF);
}
uint16_t get16(const std::vector<uint8_t>& b, size_t i) { return static_cast<uint16_t>(b[i] << 8 | b[i + 1]); }
uint32_t get32(const std::vector<uint8_t>& b, size_t i) { return static_cast<uint32_t>(get16(b, i)) << 16 | get16(b, i + 2); }

uint16_t ones_sum(const std::vector<uint8_t>& b, size_t from, size_t count, uint32_t start) {
    uint32_t sum = start;
    for (size_t i = 0; i < count; i += 2) sum += (b[from + i] << 8) | (i + 1 < count ? b[from + i + 1] : 0);
    while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
    return static_cast<uint16_t>(sum);
}

std::vector<uint8_t> udp_frame(const std::vector<uint8_t>& datagram, bool udp_checksum = false,
                               uint16_t port = our_port) {
    std::vector<uint8_t> f(our_mac, our_mac + 6);
    f.insert(f.end(), host_mac, host_mac + 6);
    put16(f, 0x0800);
    size_t ip = f.size();
    f.push_back(0x45);
    f.push_back(0);
    put16(f, static_cast<uint16_t>(28 + datagram.size()));
    put16(f, 0x1234);
    put16(f, 0x4000);
    f.push_back(64);
    f.push_back(17);
    put16(f, 0);
    put32(f, host_ip);
    put32(f, our_ip);
    uint16_t sum = ones_sum(f, ip, 20, 0);
    f[ip + 10] = static_cast<uint8_t>(~sum >> 8);
    f[ip + 11] = static_cast<uint8_t>(~sum & 0xFF);
    size_t udp = f.size();
    put16(f, host_port);
    put16(f, port);
    put16(f, static_cast<uint16_t>(8 + datagram.size()));
    put16(f, 0);
    f.insert(f.end(), datagram.begin(), datagram.end());
    if (udp_checksum) {
        uint32_t pseudo = (host_ip >> 16) + (host_ip & 0xFFFF) + (our_ip >> 16) + (our_ip & 0xFFFF) + 17 +
                          static_cast<uint32_t>(8 + datagram.size());
        uint16_t s = ones_sum(f, udp, 8 + datagram.size(), pseudo);
        uint16_t c = static_cast<uint16_t>(~s);
        if (c == 0) c = 0xFFFF;
        f[udp + 6] = c >> 8;
        f[udp + 7] = c & 0xFF;
    }
    while (f.size() < 60) f.push_back(0);
    return f;
}

std::vector<uint8_t> request_datagram(const Request& r) {
    std::vector<uint8_t> d;
    put16(d, r.magic);
    d.push_back(r.version);
    d.push_back(r.opcode);
    put32(d, r.host_nonce);
    put32(d, r.bridge_nonce);
    put32(d, r.sequence);
    put32(d, r.address);
    put16(d, r.length);
    d.push_back(r.flash_code);
    d.push_back(0);
    for (uint32_t w : r.payload) put32(d, w);
    if (r.truncate >= 0) d.resize(r.truncate);
    return d;
}

std::vector<uint8_t> arp_request(uint32_t target_ip) {
    std::vector<uint8_t> f(6, 0xFF);
    f.insert(f.end(), host_mac, host_mac + 6);
    put16(f, 0x0806);
    put16(f, 1);
    put16(f, 0x0800);
    f.push_back(6);
    f.push_back(4);
    put16(f, 1);
    f.insert(f.end(), host_mac, host_mac + 6);
    put32(f, host_ip);
    for (int i = 0; i < 6; ++i) f.push_back(0);
    put32(f, target_ip);
    while (f.size() < 60) f.push_back(0);
    return f;
}

class Bench {
public:
    explicit Bench(uint32_t seed) : rng_(seed) {
        top_ = new Vhost_bench;
        top_->reset_pin = 1;
        top_->core_latency = 3;
        top_->flash_ready = 1;
        top_->sdram_command_ready = 1;
        top_->sdram_write_ready = 1;
        top_->mdio_in = 1;
        top_->eval();
        run(20);
        top_->reset_pin = 0;
        // PHY reset (one tick of 2^14 cycles in the bench) and the eth_rx reset release
        run(16600);
    }
    ~Bench() {
        top_->final();
        delete top_;
    }

    Vhost_bench* top() { return top_; }
    tb::RgmiiPhy& phy() { return phy_; }
    uint64_t cycles() const { return mem_cycles_; }
    bool flip = std::getenv("HOST_BENCH_FLIP") != nullptr;

    // Checks
    int failures = 0;
    void check(bool ok, const std::string& what) {
        if (!ok) {
            ++failures;
            if (failures < 30) std::printf("FAIL at %llu cycles: %s\n", static_cast<unsigned long long>(mem_cycles_), what.c_str());
        }
    }

    // Time
    void step() {
        uint64_t next_rx = phy_.next_rx_time();
        uint64_t t = std::min({next_mem_, next_txc_, next_core_, next_rx});
        now_ = t;
        if (t == next_rx) {
            tb::RgmiiRxPins pins;
            phy_.advance_rx(t, pins);
            top_->rgmii_rxc = pins.rxc;
            top_->rgmii_rx_ctl = pins.rx_ctl;
            top_->rgmii_rxd = pins.rxd;
        }
        if (t == next_core_) {
            top_->clk_core = !top_->clk_core;
            next_core_ += core_half_ps;
        }
        if (t == next_txc_) {
            top_->clk_mem_txc = !top_->clk_mem_txc;
            next_txc_ += mem_half_ps;
        }
        bool mem_rise = false;
        if (t == next_mem_) {
            mem_rise = !top_->clk_mem;
            if (mem_rise) sample_before_edge();
            top_->clk_mem = !top_->clk_mem;
            next_mem_ += mem_half_ps;
        }
        top_->eval();
        if (mem_rise) after_edge();
        if (top_->rgmii_txc != last_txc_ || top_->rgmii_tx_ctl != last_ctl_ || top_->rgmii_txd != last_txd_) {
            last_txc_ = top_->rgmii_txc;
            last_ctl_ = top_->rgmii_tx_ctl;
            last_txd_ = top_->rgmii_txd;
            phy_.tx_pins(now_, last_txc_, last_ctl_, last_txd_);
        }
    }
    void run(uint64_t mem_cycles) {
        uint64_t end = mem_cycles_ + mem_cycles;
        while (mem_cycles_ < end) step();
    }
    bool run_until(const std::function<bool()>& done, uint64_t limit) {
        uint64_t end = mem_cycles_ + limit;
        while (mem_cycles_ < end) {
            if (done()) return true;
            step();
        }
        return done();
    }

    // Frames
    void send_frame(const std::vector<uint8_t>& frame, const tb::RgmiiSend& how = tb::RgmiiSend{}) { phy_.send(frame, how); }
    void send(const Request& r, const tb::RgmiiSend& how = tb::RgmiiSend{}) { send_frame(udp_frame(request_datagram(r)), how); }
    void wait_rx_idle() { run_until([&] { return phy_.rx_idle(); }, 1000000); }

    std::optional<Response> take_response() {
        auto& q = phy_.received();
        while (!q.empty()) {
            tb::RgmiiFrame f = q.front();
            q.pop_front();
            const auto& b = f.bytes;
            check(f.fcs_ok, "transmitted frame has a bad FCS");
            if (b.size() >= 42 && get16(b, 12) == 0x0806) {
                arps_.push_back(f);
                continue;
            }
            if (b.size() < 62 || get16(b, 12) != 0x0800) {
                check(false, "frame of unknown type from the device");
                continue;
            }
            check(std::equal(b.begin(), b.begin() + 6, host_mac), "response to the wrong MAC");
            check(std::equal(b.begin() + 6, b.begin() + 12, our_mac), "response from the wrong MAC");
            check(ones_sum(b, 14, 20, 0) == 0xFFFF, "response IPv4 header checksum");
            check(get32(b, 26) == our_ip && get32(b, 30) == host_ip, "response IP addresses");
            check(get16(b, 34) == our_port && get16(b, 36) == host_port, "response ports");
            Response r;
            check(get16(b, 42) == 0x5341 && b[44] == 1, "response magic or version");
            r.opcode = b[45];
            r.host_nonce = get32(b, 46);
            r.bridge_nonce = get32(b, 50);
            r.sequence = get32(b, 54);
            r.status = b[58];
            r.length = get16(b, 60);
            check(get16(b, 16) == 48 + 4 * r.length && get16(b, 38) == 28 + 4 * r.length, "response lengths");
            check(b.size() >= 62u + 4u * r.length, "response shorter than its length");
            for (unsigned i = 0; i < r.length && 62 + 4 * i + 3 < b.size(); ++i) r.payload.push_back(get32(b, 62 + 4 * i));
            return r;
        }
        return std::nullopt;
    }

    // Sends a request and waits for one response (or none within the limit)
    std::optional<Response> transact(const Request& r, uint64_t limit = 60000) {
        send(r);
        std::optional<Response> got;
        run_until([&] { got = take_response(); return got.has_value(); }, limit);
        return got;
    }

    // Session helpers
    uint32_t host_nonce = 0x11110000;
    uint32_t bridge_nonce = 0;
    uint32_t next_sequence = 0;

    bool open_session(uint32_t nonce) {
        host_nonce = nonce;
        Request r;
        r.opcode = OPEN;
        r.host_nonce = nonce;
        r.length = 0;
        auto got = transact(r);
        check(got && got->status == OK && got->opcode == OPEN && got->host_nonce == nonce, "open session answered OK");
        if (!got || got->status != OK) return false;
        bridge_nonce = got->bridge_nonce;
        next_sequence = 0;
        return true;
    }
    Request access(uint8_t opcode, uint32_t address, std::vector<uint32_t> payload = {}, uint16_t length = 1) {
        Request r;
        r.opcode = opcode;
        r.host_nonce = host_nonce;
        r.bridge_nonce = bridge_nonce;
        r.sequence = next_sequence++;
        r.address = address;
        r.length = length;
        r.payload = std::move(payload);
        return r;
    }
    std::optional<Response> expect(const Request& r, uint8_t status, const std::string& what, uint64_t limit = 60000) {
        auto got = transact(r, limit);
        check(got.has_value(), what + ": no response");
        if (got) {
            check(got->status == status, what + ": status " + std::to_string(got->status) + ", expected " + std::to_string(status));
            check(got->sequence == r.sequence && got->host_nonce == r.host_nonce, what + ": echo of sequence and nonce");
        }
        return got;
    }
    uint32_t read(uint32_t address, const std::string& what) {
        auto got = expect(access(READ, address), OK, what);
        return got && got->payload.size() == 1 ? got->payload[0] : 0xDEADBEEF;
    }
    void write(uint32_t address, uint32_t value, const std::string& what) { expect(access(WRITE, address, {value}), OK, what); }
    uint32_t core_write_count() const { return top_->core_write_count; }

    // SDRAM host port model: commands in order, reads after every earlier write
    std::map<uint32_t, uint32_t> sdram;
    unsigned sdram_stall_percent = 0;
    uint64_t sdram_commands = 0;
    void sdram_reset_port() {
        commands_.clear();
        write_data_.clear();
        read_data_.clear();
    }

    // Flash port model
    unsigned flash_delay = 200;
    uint8_t flash_result = 0;
    std::vector<uint8_t> flash_commands;
    uint64_t reboot_requests = 0;

    // MDIO PHY model
    uint16_t phy_register_value = 0x1234;
    uint32_t mdio_writes = 0;
    uint16_t mdio_last_write = 0;

    std::deque<tb::RgmiiFrame> arps_;
    uint64_t crossing_min = ~0ull, crossing_max = 0;

private:
    uint64_t crossing_start_ = 0;
    struct Command {
        bool write;
        uint32_t address;
        unsigned length;
    };

    void sample_before_edge() {
        cmd_fire_ = top_->sdram_command_valid && top_->sdram_command_ready;
        cmd_ = Command{static_cast<bool>(top_->sdram_command_write), top_->sdram_command_address, top_->sdram_command_length};
        wfire_ = top_->sdram_write_valid && top_->sdram_write_ready;
        wdata_ = top_->sdram_write_data;
        rfire_ = top_->sdram_read_valid && top_->sdram_read_ready;
        freq_ = top_->flash_request && top_->flash_ready;
        fcmd_ = top_->flash_command;
        fwfire_ = top_->flash_write_valid && top_->flash_write_ready;
        frfire_ = top_->flash_read_valid && top_->flash_read_ready;
        mdc_before_ = top_->mdc;
    }

    void after_edge() {
        ++mem_cycles_;
        if (top_->crossing_request) crossing_start_ = mem_cycles_;
        if (top_->crossing_done) {
            uint64_t span = mem_cycles_ - crossing_start_;
            crossing_min = std::min(crossing_min, span);
            crossing_max = std::max(crossing_max, span);
        }
        if (top_->reboot_request) ++reboot_requests;
        if (top_->rst_mem) {
            // The arbiter and the writer are in the mem domain and reset with it
            sdram_reset_port();
            flash_busy_ = false;
            flash_count_ = 0;
            flash_reads_ = 0;
        }

        // SDRAM
        if (cmd_fire_) {
            commands_.push_back(cmd_);
            ++sdram_commands;
        }
        if (wfire_) write_data_.push_back(wdata_);
        if (rfire_) read_data_.pop_front();
        while (!commands_.empty()) {
            Command& c = commands_.front();
            if (c.write) {
                if (write_data_.empty()) break;
                sdram[c.address] = write_data_.front();
                write_data_.pop_front();
                c.address = (c.address + 1) & 0x7FFFFF;
                if (--c.length == 0) commands_.pop_front();
            } else {
                if (read_data_.size() > 4) break;
                auto it = sdram.find(c.address);
                read_data_.push_back(it == sdram.end() ? 0 : it->second);
                c.address = (c.address + 1) & 0x7FFFFF;
                if (--c.length == 0) commands_.pop_front();
            }
        }
        bool stall = sdram_stall_percent && (rng_() % 100) < sdram_stall_percent;
        top_->sdram_command_ready = !stall;
        top_->sdram_write_ready = !stall;
        top_->sdram_read_valid = !read_data_.empty() && !stall;
        top_->sdram_read_data = read_data_.empty() ? 0 : read_data_.front();

        // Flash
        top_->flash_done = 0;
        if (freq_) {
            flash_busy_ = true;
            flash_commands.push_back(fcmd_);
            flash_code_ = fcmd_;
            flash_payload_ = fcmd_ == 5 ? 64 : fcmd_ == 6 ? 2 : 0;
            flash_reads_ = 0;
            flash_count_ = flash_delay;
        }
        if (fwfire_ && flash_payload_) --flash_payload_;
        if (frfire_) ++flash_reads_;
        if (flash_busy_ && flash_payload_ == 0 && !freq_) {
            unsigned want = flash_result ? 0 : flash_code_ == 1 ? 1 : flash_code_ == 2 ? 64 : 0;
            if (flash_count_) {
                --flash_count_;
            } else if (flash_reads_ >= want) {
                top_->flash_done = 1;
                top_->flash_result = flash_result;
                flash_busy_ = false;
            }
        }
        top_->flash_ready = !flash_busy_ && !top_->rst_mem;
        top_->flash_write_ready = flash_busy_ && flash_payload_ > 0;
        unsigned want = flash_result ? 0 : flash_code_ == 1 ? 1 : flash_code_ == 2 ? 64 : 0;
        top_->flash_read_valid = flash_busy_ && flash_payload_ == 0 && flash_count_ == 0 && flash_reads_ < want && !top_->flash_done;
        top_->flash_read_data = 0xF1A50000u + flash_reads_;

        // MDIO: the PHY samples and drives on the rising edge of MDC
        if (top_->mdc && !mdc_before_) mdio_rising();
        top_->mdio_in = top_->mdio_drive ? top_->mdio_out : mdio_phy_out_;
        top_->eval();
    }

    void mdio_rising() {
        bool line = top_->mdio_drive ? top_->mdio_out : mdio_phy_out_;
        if (!top_->mdio_drive && mdio_bit_ < 46) {
            mdio_bit_ = 0;
            mdio_shift_ = 0;
            return;
        }
        mdio_shift_ = (mdio_shift_ << 1) | line;
        ++mdio_bit_;
        if (mdio_bit_ == 46) mdio_read_ = ((mdio_shift_ >> 10) & 3) == 2;
        if (mdio_read_ && mdio_bit_ >= 46 && mdio_bit_ < 64)
            mdio_phy_out_ = mdio_bit_ < 48 ? 0 : (phy_register_value >> (63 - mdio_bit_)) & 1;
        else
            mdio_phy_out_ = 1;
        if (mdio_bit_ == 64) {
            if (!mdio_read_) {
                ++mdio_writes;
                mdio_last_write = static_cast<uint16_t>(mdio_shift_);
            }
            mdio_bit_ = 0;
            mdio_shift_ = 0;
            mdio_read_ = false;
        }
    }

    Vhost_bench* top_;
    tb::RgmiiPhy phy_;
    std::mt19937 rng_;
    uint64_t now_ = 0;
    uint64_t next_mem_ = 1000;
    uint64_t next_txc_ = 3000;
    uint64_t next_core_ = 777;
    uint64_t mem_cycles_ = 0;
    bool last_txc_ = false, last_ctl_ = false;
    uint8_t last_txd_ = 0;

    bool cmd_fire_ = false, wfire_ = false, rfire_ = false, freq_ = false, fwfire_ = false, frfire_ = false, mdc_before_ = false;
    Command cmd_{};
    uint32_t wdata_ = 0;
    uint8_t fcmd_ = 0;
    std::deque<Command> commands_;
    std::deque<uint32_t> write_data_;
    std::deque<uint32_t> read_data_;
    bool flash_busy_ = false;
    unsigned flash_count_ = 0, flash_payload_ = 0, flash_reads_ = 0;
    uint8_t flash_code_ = 0;
    unsigned mdio_bit_ = 0;
    uint64_t mdio_shift_ = 0;
    bool mdio_read_ = false, mdio_phy_out_ = true;
};

// Scenarios

void frames(Bench& b) {
    // ARP request for our address, and one for another address
    b.send_frame(arp_request(our_ip));
    b.send_frame(arp_request(our_ip + 1));
    b.run(20000);
    b.take_response();
    b.check(b.arps_.size() == 1, "one ARP reply, for our address only");
    if (!b.arps_.empty()) {
        const auto& f = b.arps_.front().bytes;
        b.check(std::equal(f.begin(), f.begin() + 6, host_mac), "ARP reply to the requester");
        b.check(get16(f, 20) == 2 && std::equal(f.begin() + 22, f.begin() + 28, our_mac) && get32(f, 28) == our_ip,
                "ARP reply carries our MAC and IP");
        b.check(get32(f, 38) == host_ip && b.arps_.front().bytes.size() >= 60, "ARP reply target and padding");
    }

    b.open_session(0x0A0A0001);
    uint32_t frames_before = b.read(0x0118, "RX_FRAMES");
    uint32_t bad_before = b.read(0x011C, "RX_BAD_FCS");
    uint32_t dropped_before = b.read(0x0120, "RX_DROPPED");
    uint32_t tx_before = b.read(0x0124, "TX_FRAMES");

    // Bad FCS, runt, oversize, RX_ER: no response
    Request r = b.access(READ, 0x000C);
    tb::RgmiiSend bad;
    bad.corrupt_fcs = true;
    b.send(r, bad);
    std::vector<uint8_t> runt(our_mac, our_mac + 6);
    runt.insert(runt.end(), host_mac, host_mac + 6);
    put16(runt, 0x0800);
    runt.resize(40, 0);
    b.send_frame(runt);
    std::vector<uint8_t> big = udp_frame(request_datagram(r));
    big.resize(1600, 0);
    b.send_frame(big);
    tb::RgmiiSend errored;
    errored.error_at = 30;
    b.send(r, errored);
    // Bad IPv4 checksum, bad UDP checksum, another port, a VLAN tag, another MAC
    auto bad_ip = udp_frame(request_datagram(r));
    bad_ip[24] ^= 1;
    b.send_frame(bad_ip);
    auto bad_udp = udp_frame(request_datagram(r), true);
    bad_udp[41] ^= 1;
    b.send_frame(bad_udp);
    b.send_frame(udp_frame(request_datagram(r), false, our_port + 1));
    auto vlan = udp_frame(request_datagram(r));
    vlan[12] = 0x81;
    vlan[13] = 0x00;
    b.send_frame(vlan);
    auto other = udp_frame(request_datagram(r));
    other[5] = 0x02;
    b.send_frame(other);
    b.wait_rx_idle();
    b.run(3000);
    b.check(!b.take_response().has_value(), "no response to a bad frame");

    // A good UDP checksum is accepted; back to back at the minimum gap
    b.send_frame(udp_frame(request_datagram(r), true));
    Request r2 = b.access(READ, 0x0000);
    tb::RgmiiSend tight;
    tight.gap_bytes = 12;
    b.send(r2, tight);
    std::vector<Response> got;
    b.run_until([&] { if (auto x = b.take_response()) got.push_back(*x); return got.size() == 2; }, 40000);
    b.check(got.size() == 2 && got[0].status == OK && got[1].status == OK && got[1].payload.size() == 1 &&
                got[1].payload[0] == 0x00010000,
            "both back-to-back requests answered, VERSION read");

    uint32_t frames_after = b.read(0x0118, "RX_FRAMES");
    uint32_t bad_after = b.read(0x011C, "RX_BAD_FCS");
    uint32_t dropped_after = b.read(0x0120, "RX_DROPPED");
    uint32_t tx_after = b.read(0x0124, "TX_FRAMES");
    // Counted between the reads: 4 reads of counters sent before, bad FCS and RX_ER,
    // runt and oversize and five parser drops, the two good requests, the counter reads
    b.check(bad_after - bad_before == 2, "RX_BAD_FCS counts the bad FCS and the RX_ER frame: " + std::to_string(bad_after - bad_before));
    b.check(dropped_after - dropped_before == 7, "RX_DROPPED counts runt, oversize and five rejected frames: " + std::to_string(dropped_after - dropped_before));
    b.check(frames_after - frames_before == (b.flip ? 1u : 13u), "RX_FRAMES: " + std::to_string(frames_after - frames_before));
    b.check(tx_after - tx_before == 6, "TX_FRAMES: " + std::to_string(tx_after - tx_before));
}

void session(Bench& b) {
    // No session after configuration
    Request early;
    early.opcode = READ;
    early.address = 0;
    auto got = b.expect(early, STATE_LOST, "request before any open");

    b.open_session(0x5E550001);
    b.check(b.read(0x0000, "VERSION") == 0x00010000, "VERSION");
    b.check(b.read(0x0004, "BUILD_ID") == 0x12345678, "BUILD_ID");
    b.write(0x000C, 0xCAFEF00D, "SCRATCH write");
    b.check(b.read(0x000C, "SCRATCH read") == (b.flip ? 0xCAFEF00Cu : 0xCAFEF00Du), "SCRATCH reads back");

    // Core registers through the crossing, burst write and read
    std::vector<uint32_t> words;
    for (uint32_t i = 0; i < 16; ++i) words.push_back(0x100 * i + 7);
    b.expect(b.access(BURST_WRITE, 0x1000, words, 16), OK, "burst write of core registers");
    auto rd = b.expect(b.access(BURST_READ, 0x1000, {}, 16), OK, "burst read of core registers");
    b.check(rd && rd->payload == words, "core registers read back");

    // Unclaimed core address and unmapped space read 0
    b.check(b.read(0x2000, "unclaimed core address") == 0, "unclaimed core address reads 0");
    b.check(b.read(0x00030000, "unmapped address") == 0, "unmapped address reads 0");
    b.write(0x00030000, 1, "write to unmapped address");

    // Core latency at both ends of 1 to 64
    b.top()->core_latency = 64;
    b.crossing_min = ~0ull;
    b.crossing_max = 0;
    b.write(0x1008, 0x64, "core write acked after 64 cycles");
    std::printf("core access at unit latency 64: %llu mem cycles from request to answer\n",
                static_cast<unsigned long long>(b.crossing_max));
    b.check(b.read(0x1008, "core read acked after 64 cycles") == 0x64, "core register at latency 64");
    b.top()->core_latency = 1;
    b.crossing_min = ~0ull;
    b.crossing_max = 0;
    b.check(b.read(0x1008, "core read acked after 1 cycle") == 0x64, "core register at latency 1");
    std::printf("core access at unit latency 1: %llu to %llu mem cycles from request to answer\n",
                static_cast<unsigned long long>(b.crossing_min), static_cast<unsigned long long>(b.crossing_max));
    b.top()->core_latency = 3;

    // SDRAM window: a full burst with stalls, read back, and a single word
    b.sdram_stall_percent = 30;
    std::vector<uint32_t> block;
    for (uint32_t i = 0; i < 256; ++i) block.push_back(0xA5000000u + i * 3);
    b.expect(b.access(BURST_WRITE, 0x10001000, block, 256), OK, "SDRAM burst write");
    b.check(b.sdram[0x400] == block[0] && b.sdram[0x4FF] == block[255], "burst write reached the SDRAM");
    auto back = b.expect(b.access(BURST_READ, 0x10001000, {}, 256), OK, "SDRAM burst read");
    b.check(back && back->payload == block, "SDRAM burst reads back");
    b.check(b.read(0x10001004, "SDRAM single read") == block[1], "SDRAM single read");
    b.sdram_stall_percent = 0;

    // MDIO read and write of the PHY model
    b.check(b.read(0x0110, "MDIO_CTRL after configuration") == 0, "MDIO_CTRL reads its reset value 0");
    b.write(0x0110, 0x80000000u | (1u << 16) | (2u << 8), "MDIO read start");
    b.run(64 * 64 + 200);
    uint32_t ctrl = b.read(0x0110, "MDIO_CTRL");
    b.check(ctrl == ((1u << 16) | (2u << 8)), "MDIO read done, fields of the read");
    b.check((b.read(0x0114, "MDIO_DATA") & 0xFFFF) == b.phy_register_value, "MDIO read data");
    b.write(0x0114, 0xBEEF, "MDIO data");
    b.write(0x0110, 0xC0000000u | (1u << 16) | (4u << 8), "MDIO write start");
    b.run(64 * 64 + 200);
    b.check(b.mdio_writes == 1 && b.mdio_last_write == 0xBEEF, "MDIO write seen by the PHY");
    b.check(b.read(0x0110, "MDIO_CTRL") == (0x40000000u | (1u << 16) | (4u << 8)), "MDIO write done, fields of the write");
    b.check(b.top()->frame_led, "frame LED lit after a frame");
    b.run(3 * 16384);
    b.check(!b.top()->frame_led, "frame LED dark again");
}

void replay(Bench& b) {
    b.open_session(0x12340001);
    uint32_t base = b.core_write_count();
    Request w0 = b.access(WRITE, count_action_address, {1});
    b.expect(w0, OK, "write 0");
    b.expect(w0, OK, "resend of 0 (last)");
    Request w1 = b.access(WRITE, count_action_address, {1});
    b.expect(w1, OK, "write 1");
    b.expect(w0, OK, "resend of 0 (last minus one)");
    Request w2 = b.access(WRITE, count_action_address, {1});
    b.expect(w2, OK, "write 2");
    b.expect(w0, STALE, "resend of 0 after 2 (stale)");
    b.expect(w1, OK, "resend of 1 (last minus one)");
    b.check(b.core_write_count() - base == 3, "three writes executed once each");

    // A replayed read returns the data of its first execution
    b.write(0x1010, 0x1111, "set register");
    Request r = b.access(READ, 0x1010);
    auto first = b.expect(r, OK, "read");
    b.write(0x1010, 0x2222, "change register");
    // r is now last minus one
    auto again = b.expect(r, OK, "resend of the read");
    b.check(first && again && first->payload == again->payload && again->payload.size() == 1 && again->payload[0] == 0x1111,
            "replayed read returns the first execution's data");

    // Out of order: n + 1 before n
    Request a = b.access(WRITE, count_action_address, {1});
    Request c = b.access(WRITE, count_action_address, {1});
    uint32_t before = b.core_write_count();
    b.expect(c, OUT_OF_ORDER, "n + 1 before n");
    b.expect(a, OK, "n");
    b.expect(c, OK, "n + 1 again");
    b.check(b.core_write_count() - before == 2, "n and n + 1 executed once each");
}

void open_rules(Bench& b) {
    b.open_session(0x0BE00001);
    uint32_t first_nonce = b.bridge_nonce;
    Request w = b.access(WRITE, 0x000C, {77});
    b.expect(w, OK, "write in the session");
    // Open again with the same host nonce: same bridge nonce, cache kept
    Request o;
    o.opcode = OPEN;
    o.host_nonce = b.host_nonce;
    o.length = 0;
    auto same = b.expect(o, OK, "open with the same host nonce");
    b.check(same && same->bridge_nonce == first_nonce, "same bridge nonce");
    b.expect(w, OK, "replay still cached");
    // A new host nonce replaces the session
    Request old = b.access(WRITE, 0x000C, {78});
    b.open_session(0x0BE00002);
    b.check(b.bridge_nonce != first_nonce, "new bridge nonce");
    b.expect(old, STATE_LOST, "request of the replaced session");
}

void bad_requests(Bench& b) {
    b.open_session(0xBAD00001);
    struct Bad {
        std::function<void(Request&)> edit;
        const char* what;
    } cases[] = {
        {[](Request& r) { r.magic = 0x5342; }, "bad magic"},
        {[](Request& r) { r.version = 2; }, "bad version"},
        {[](Request& r) { r.opcode = 0x05; }, "bad opcode"},
        {[](Request& r) { r.length = 2; }, "bad length for a read"},
        {[](Request& r) { r.address = 0x0002; }, "unaligned address"},
        {[](Request& r) { r.truncate = 20; }, "datagram shorter than the header"},
        {[](Request& r) { r.opcode = WRITE; r.payload.clear(); }, "write without its payload word"},
        {[](Request& r) { r.opcode = FLASH; r.flash_code = 7; r.length = 0; }, "bad flash command"},
        {[](Request& r) { r.opcode = BURST_READ; r.address = 0x11FFFFF0; r.length = 8; }, "burst past the SDRAM window"},
        {[](Request& r) { r.flash_code = 1; }, "flash code on a read"},
    };
    uint32_t count = b.core_write_count();
    for (auto& c : cases) {
        Request r = b.access(READ, 0x000C);
        b.next_sequence--;
        c.edit(r);
        for (int copy = 0; copy < 2; ++copy) {
            // A datagram cut inside the header cannot be echoed
            auto got = b.transact(r);
            std::string what = std::string(c.what) + (copy ? ", resent" : "");
            b.check(got && got->status == BAD_REQUEST, what + ": bad request");
            if (got && r.truncate < 0)
                b.check(got->sequence == r.sequence && got->host_nonce == r.host_nonce, what + ": echo");
        }
    }
    // Nothing changed: the next number still executes
    b.expect(b.access(WRITE, count_action_address, {1}), OK, "request after the bad ones");
    b.check(b.core_write_count() - count == 1, "bad requests executed nothing");
}

void busy(Bench& b) {
    b.open_session(0xB05E0001);
    b.flash_delay = 30000;
    Request erase = b.access(FLASH, 0x10000, {}, 0);
    erase.flash_code = 4;
    b.send(erase);
    b.run(3000);
    b.check(!b.take_response().has_value(), "no response while the erase runs");
    b.expect(erase, BUSY, "resend of the running erase");
    Request next = b.access(WRITE, count_action_address, {1});
    uint32_t count = b.core_write_count();
    b.expect(next, BUSY, "next request while the erase runs");
    Request o;
    o.opcode = OPEN;
    o.host_nonce = 0xB05E0002;
    o.length = 0;
    b.expect(o, BUSY, "open while the erase runs");
    Request reboot = next;
    reboot.opcode = REBOOT;
    reboot.length = 0;
    reboot.payload.clear();
    b.expect(reboot, BUSY, "reboot while the erase runs");
    b.check(b.core_write_count() == count && b.reboot_requests == 0, "nothing executed while busy");
    // The completion is sent to the session that asked
    std::optional<Response> done;
    b.run_until([&] { done = b.take_response(); return done.has_value(); }, 60000);
    b.check(done && done->status == OK && done->sequence == erase.sequence && done->opcode == FLASH &&
                done->bridge_nonce == b.bridge_nonce,
            "erase completion answered");
    b.expect(erase, OK, "resend after completion gets the cached result");
    b.check(b.flash_commands.size() == 1 && b.flash_commands[0] == 4, "erase sent to the writer once");
    b.expect(next, OK, "the request answered busy, sent again");
    b.check(b.core_write_count() == count + 1, "executed once after the busy answer");
    // A refused command is cached with its status
    b.flash_delay = 50;
    b.flash_result = 6;
    Request program = b.access(FLASH, 0x400000, std::vector<uint32_t>(64, 0xFFFFFFFF), 64);
    program.flash_code = 5;
    b.expect(program, 6, "program refused for its address");
    b.expect(program, 6, "refusal replayed");
    b.flash_result = 0;
    Request id = b.access(FLASH, 0, {}, 1);
    id.flash_code = 1;
    auto idr = b.expect(id, OK, "read ID");
    b.check(idr && idr->payload.size() == 1 && idr->payload[0] == 0xF1A50000u, "read ID word");
    b.check(b.flash_commands.size() == 3, "three flash commands");
    b.flash_delay = 200;
}

// F5: host nonce alone; D6: reboot across a reconfiguration
void late_open(Bench& b) {
    Request o;
    o.opcode = OPEN;
    o.host_nonce = 0xF5F50001;
    o.length = 0;
    b.open_session(o.host_nonce);
    uint32_t first = b.bridge_nonce;
    uint32_t count = b.core_write_count();
    Request w0 = b.access(WRITE, count_action_address, {1});
    b.expect(w0, OK, "write 0");
    // Power cycle: every domain resets, then the held copy of the open arrives
    b.top()->reset_pin = 1;
    b.run(50);
    b.top()->reset_pin = 0;
    b.run(300);
    auto again = b.expect(o, OK, "late copy of the open");
    b.check(again && again->bridge_nonce != first, "late open gets a new bridge nonce");
    b.expect(w0, STATE_LOST, "resend of write 0 with the old bridge nonce");
    b.check(b.core_write_count() == count + 1, "write 0 executed once");
}

void reboot(Bench& b) {
    b.open_session(0xD6D60001);
    Request r = b.access(REBOOT, 0, {}, 0);
    uint64_t before = b.reboot_requests;
    b.send(r);
    std::optional<Response> got;
    b.run_until([&] { got = b.take_response(); return got.has_value() || b.reboot_requests != before; }, 60000);
    b.check(got && got->status == OK, "reboot answered OK");
    b.check(b.reboot_requests == before, "reboot request only after the response left");
    b.run(100);
    b.check(b.reboot_requests == before + 1, "one reboot request");
    // Any request now is not taken
    b.send(b.access(READ, 0));
    b.run(5000);
    b.check(!b.take_response().has_value(), "no request taken after a reboot");
    // Reconfiguration, then the resend of reboot 0
    b.top()->reset_pin = 1;
    b.run(50);
    b.top()->reset_pin = 0;
    b.run(300);
    b.expect(r, STATE_LOST, "resend of reboot 0 after the reconfiguration");
    b.run(200);
    b.check(b.reboot_requests == before + 1, "no second reboot");

    // The REBOOT register does the same, and another value is ignored
    b.open_session(0xD6D60002);
    b.write(0x0018, 0x12345678, "REBOOT with another value");
    b.run(200);
    b.check(b.reboot_requests == before + 1, "no reboot for another value");
    b.write(0x0018, 0x5245424F, "REBOOT with the key");
    b.run(200);
    b.check(b.reboot_requests == before + 2, "reboot request after the REBOOT write's response");
}

// F7: a resend reaching the lookup around the first copy's commit
void commit_overlap(Bench& b) {
    for (unsigned gap = 12; gap < 12 + 48; ++gap) {
        b.open_session(0xF7000000 + gap);
        uint32_t count = b.core_write_count();
        Request w = b.access(WRITE, count_action_address, {1});
        tb::RgmiiSend first, copy;
        copy.gap_bytes = gap;
        b.send(w, first);
        b.send(w, copy);
        std::vector<Response> got;
        b.run_until([&] { if (auto x = b.take_response()) got.push_back(*x); return false; }, 6000);
        b.check(b.core_write_count() == count + 1, "gap " + std::to_string(gap) + ": executed once");
        b.check(!got.empty(), "gap " + std::to_string(gap) + ": answered");
        for (auto& g : got) b.check(g.status == OK && g.sequence == 0, "gap " + std::to_string(gap) + ": OK or cached");
    }
    // A flash completion meeting the next request, over a range of completion times
    for (unsigned delay = 300; delay < 300 + 40; ++delay) {
        b.open_session(0xF7100000 + delay);
        b.flash_delay = delay;
        Request f = b.access(FLASH, 0x1000, {}, 0);
        f.flash_code = 3;
        Request n = b.access(WRITE, count_action_address, {1});
        uint32_t count = b.core_write_count();
        b.send(f);
        b.run(100);
        b.send(n);
        std::vector<Response> got;
        b.run_until([&] { if (auto x = b.take_response()) got.push_back(*x); return false; }, 4000);
        bool flash_ok = false, next_ok = false;
        for (auto& g : got) {
            if (g.sequence == f.sequence) flash_ok = g.status == OK;
            if (g.sequence == n.sequence && g.status == OK) next_ok = true;
        }
        if (!next_ok) {
            auto again = b.expect(n, OK, "next request resent after busy");
            next_ok = again && again->status == OK;
        }
        b.check(flash_ok && next_ok && b.core_write_count() == count + 1,
                "flash done at " + std::to_string(delay) + ": both answered, next executed once");
    }
    b.flash_delay = 200;
}

// Core reset in the middle of register traffic, and an access just after it
void reset_core(Bench& b) {
    b.open_session(0xC0DE0001);
    std::mt19937 rng(7);
    for (unsigned round = 0; round < 24; ++round) {
        uint32_t count = b.core_write_count();
        Request w = b.access(WRITE, count_action_address, {1});
        b.send(w);
        b.run(60 + round * 7);
        b.top()->core_reset_request = 1;
        b.run(3 + rng() % 20);
        b.top()->core_reset_request = 0;
        std::optional<Response> got;
        b.run_until([&] { got = b.take_response(); return got.has_value(); }, 20000);
        b.check(got.has_value(), "answer across a core reset");
        if (!got) continue;
        if (got->status == BUSY) {
            b.check(b.core_write_count() == count, "busy write not executed");
            // Resend until it executes
            for (int i = 0; i < 4 && got && got->status == BUSY; ++i) got = b.transact(w);
        }
        b.check(got && got->status == OK && b.core_write_count() == count + 1, "write executed exactly once across a core reset");
    }
    // A burst read cut by a core reset is not committed, and the request two
    // numbers back, whose cache slot the burst overwrote, is then stale
    Request older = b.access(READ, 0x1000);
    b.expect(older, OK, "read before the cut burst");
    b.write(0x1004, 5, "write before the cut burst");
    b.top()->core_latency = 64;
    Request burst = b.access(BURST_READ, 0x1000, {}, 16);
    b.send(burst);
    b.run(600);
    b.top()->core_reset_request = 1;
    b.run(40);
    b.top()->core_reset_request = 0;
    std::optional<Response> cut;
    b.run_until([&] { cut = b.take_response(); return cut.has_value(); }, 20000);
    b.check(cut && cut->status == BUSY && cut->sequence == burst.sequence, "burst read cut by a core reset answered busy");
    b.expect(older, STALE, "request two numbers back after the cut burst");
    b.top()->core_latency = 3;
    b.expect(burst, OK, "burst read sent again");

    // Requests while the core is held in reset get busy
    b.top()->core_reset_request = 1;
    Request r = b.access(READ, 0x1000);
    b.expect(r, BUSY, "core read during a core reset");
    b.top()->core_reset_request = 0;
    b.run(40);
    b.expect(r, OK, "the same read after the core reset");
}

// eth_rx reset alone in mid-frame, and frames right after it
void reset_eth_rx(Bench& b) {
    b.open_session(0xE7E70001);
    unsigned cut_frames = 0;
    for (unsigned gap = 12; gap < 12 + 60; gap += 3) {
        // RESET_CTRL bit 4, then a long burst write whose frame the reset cuts, then a read
        Request reset = b.access(WRITE, 0x0010, {0x10});
        Request cut = b.access(BURST_WRITE, 0x1000, std::vector<uint32_t>(16, 0xCC000000u + gap), 16);
        b.send(reset);
        b.send(cut);
        tb::RgmiiSend after;
        after.gap_bytes = gap;
        Request probe = cut;
        probe.opcode = BURST_READ;
        probe.sequence = cut.sequence + 1;
        probe.payload.clear();
        b.send(probe, after);
        std::vector<Response> got;
        b.run_until([&] { if (auto x = b.take_response()) got.push_back(*x); return false; }, 8000);
        bool reset_ok = false, cut_answered = false;
        for (auto& g : got) {
            if (g.sequence == cut.sequence) cut_answered = true;
            if (g.sequence == reset.sequence) reset_ok = g.status == OK;
            if (g.sequence == probe.sequence) b.check(g.status == OUT_OF_ORDER || g.status == OK, "probe answered sensibly");
            if (g.sequence == cut.sequence) b.check(g.status == OK, "the burst is answered OK or not at all");
        }
        b.check(reset_ok, "RESET_CTRL eth_rx answered");
        if (!cut_answered) ++cut_frames;
        b.next_sequence = probe.sequence + 1;
        // The cut burst is sent again and executes whole
        auto again = b.expect(cut, OK, "burst after the eth_rx reset");
        auto read = b.expect(probe, OK, "read after the eth_rx reset");
        b.check(read && read->payload == cut.payload, "burst written whole");
    }
    b.check(cut_frames > 0, "the eth_rx reset cut at least one frame");
    std::printf("eth_rx reset: %u of 20 bursts cut\n", cut_frames);

    // A read whose frame starts before, across and after the end of the reset
    unsigned dropped = 0, answered = 0;
    for (unsigned gap = 12; gap < 12 + 80; gap += 2) {
        Request reset = b.access(WRITE, 0x0010, {0x10});
        Request probe = b.access(READ, 0x000C);
        b.send(reset);
        tb::RgmiiSend after;
        after.gap_bytes = gap;
        b.send(probe, after);
        std::vector<Response> got;
        b.run_until([&] { if (auto x = b.take_response()) got.push_back(*x); return false; }, 3000);
        bool probe_answered = false;
        for (auto& g : got) {
            if (g.sequence == probe.sequence) {
                probe_answered = true;
                b.check(g.status == OK, "probe after an eth_rx reset");
            }
        }
        if (probe_answered) {
            ++answered;
        } else {
            ++dropped;
            b.expect(probe, OK, "probe resent after an eth_rx reset");
        }
    }
    b.check(dropped > 0 && answered > 0, "probes both inside and after the eth_rx reset");
    std::printf("eth_rx reset: probes %u dropped in the reset, %u answered\n", dropped, answered);
}

// mem reset alone at many points of a request's path
void reset_mem(Bench& b) {
    // Every cycle of a write's and an SDRAM burst's path, from its frame to the response
    for (unsigned at = 0; at < 420; ++at) {
        b.open_session(0x3E300000 + at);
        uint32_t count = b.core_write_count();
        Request w = b.access(BURST_WRITE, 0x1044, {1}, 1);
        w.opcode = WRITE;
        std::vector<uint32_t> block(64, 0x5A5A0000u + at);
        Request s = b.access(BURST_WRITE, 0x10002000, block, 64);
        b.send(w);
        b.send(s);
        b.run(200 + at);
        b.top()->mem_reset_request = 1;
        b.run(16);
        b.top()->mem_reset_request = 0;
        b.run(8000);
        while (b.take_response()) {
        }
        uint32_t executed = b.core_write_count() - count;
        b.check(executed <= 1, "at most one execution across a mem reset");
        // Old requests get state-lost and are not executed again
        b.expect(w, STATE_LOST, "resend after a mem reset");
        b.expect(s, STATE_LOST, "SDRAM resend after a mem reset");
        b.check(b.core_write_count() - count == executed, "not executed again after a mem reset");
    }
    // A mem reset during a flash program: no response, and the resend gets state-lost
    b.open_session(0x3E330001);
    b.flash_delay = 5000;
    Request program = b.access(FLASH, 0x1000, std::vector<uint32_t>(64, 0x12345678), 64);
    program.flash_code = 5;
    size_t commands = b.flash_commands.size();
    b.send(program);
    b.run(2000);
    b.check(b.flash_commands.size() == commands + 1, "program handed to the writer");
    b.top()->mem_reset_request = 1;
    b.run(16);
    b.top()->mem_reset_request = 0;
    b.run(8000);
    b.check(!b.take_response().has_value(), "no response for a program cut by a mem reset");
    b.expect(program, STATE_LOST, "program resent after the mem reset");
    b.check(b.flash_commands.size() == commands + 1, "program not sent to the writer again");
    b.flash_delay = 200;

    // A request in the first cycles after a mem reset ends
    for (unsigned lead = 0; lead < 60; lead += 4) {
        b.open_session(0x3E310000 + lead);
        Request r = b.access(READ, 0x000C);
        b.top()->mem_reset_request = 1;
        b.run(10);
        // The request's frame ends around the reset's release
        b.send(r);
        b.run(lead);
        b.top()->mem_reset_request = 0;
        std::optional<Response> got;
        b.run_until([&] { got = b.take_response(); return got.has_value(); }, 4000);
        if (got) b.check(got->status == STATE_LOST, "request right after a mem reset gets state-lost");
        b.expect(r, STATE_LOST, "resend after the mem reset");
    }
    // RESET_CTRL mem bit: the response first, then the reset; frame counters kept
    b.open_session(0x3E320001);
    uint32_t frames = b.read(0x0118, "RX_FRAMES before a mem reset");
    b.write(0x000C, 0x5C5C, "SCRATCH before a mem reset");
    Request m = b.access(WRITE, 0x0010, {0x08});
    b.expect(m, OK, "RESET_CTRL mem answered before the reset");
    b.run(200);
    b.expect(m, STATE_LOST, "session closed by the mem reset");
    b.open_session(0x3E320002);
    b.check(b.read(0x0118, "RX_FRAMES after a mem reset") >= frames + 4, "RX_FRAMES kept through a mem reset");
    b.check(b.read(0x000C, "SCRATCH after a mem reset") == 0x5C5C, "SCRATCH kept through a mem reset");
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    if (argc < 2) {
        std::fprintf(stderr, "usage: host_bench SCENARIO [SEED]\n");
        return 2;
    }
    std::string scenario = argv[1];
    uint32_t seed = argc > 2 ? static_cast<uint32_t>(std::strtoul(argv[2], nullptr, 0)) : 1;
    std::map<std::string, std::function<void(Bench&)>> scenarios = {
        {"frames", frames},       {"session", session},         {"replay", replay},
        {"open", open_rules},     {"bad", bad_requests},        {"busy", busy},
        {"late_open", late_open}, {"reboot", reboot},           {"commit_overlap", commit_overlap},
        {"reset_core", reset_core}, {"reset_eth_rx", reset_eth_rx}, {"reset_mem", reset_mem},
    };
    auto it = scenarios.find(scenario);
    if (it == scenarios.end()) {
        std::fprintf(stderr, "host_bench: unknown scenario %s\n", scenario.c_str());
        return 2;
    }
    Bench bench(seed);
    it->second(bench);
    for (const auto& e : bench.phy().errors()) {
        std::printf("FAIL %s\n", e.c_str());
        ++bench.failures;
    }
    std::printf("%s %s: %d failures, %llu mem cycles\n", bench.failures ? "FAIL" : "PASS", scenario.c_str(),
                bench.failures, static_cast<unsigned long long>(bench.cycles()));
    return bench.failures ? 1 : 0;
}
