// Host link: analyzer_top in Verilator behind a UDP socket on 127.0.0.1
//
// Each datagram that arrives on the socket is wrapped into an Ethernet, IPv4
// and UDP frame to the analyzer's reset addresses and sent into the receive
// pins through the RGMII PHY model. Each UDP frame the analyzer transmits back
// to the host address is unwrapped and sent to the socket address the last
// request came from. The configuration flash is the SPI flash model, loaded
// with a primary image, a golden image and its jump record. The run ends on
// the first of: reboot_n pulled low (the boot selection is then reported), the
// simulated-time limit, the wall-clock limit, a quiet period with no datagram,
// a PHY or flash model error, or a stop by $finish.
#include <arpa/inet.h>
#include <fcntl.h>
#include <netinet/in.h>
#include <sys/socket.h>
#include <unistd.h>

#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>
#include <vector>

#include "Vanalyzer_top.h"
#include "Vanalyzer_top___024root.h"
#include "rgmii_phy.hpp"
#include "spi_flash.hpp"
#include "verilated.h"

namespace {

constexpr uint64_t osc_half_ps = 20000;          // 25 MHz
constexpr uint64_t reset_release_ps = 1000000;
constexpr uint64_t socket_poll_ps = 2000000;     // 2 us of simulated time

const uint8_t device_mac[6] = {0x02, 0x00, 0x5A, 0x00, 0x00, 0x01};
const uint8_t host_mac[6] = {0x02, 0x00, 0x5A, 0x00, 0x00, 0xFE};
constexpr uint32_t device_ip = 0xC0A80A0A;  // 192.168.10.10
constexpr uint32_t host_ip = 0xC0A80A01;
constexpr uint16_t device_port = 17000;
constexpr uint16_t host_port = 40000;

struct Options {
    int port = 0;
    double sim_ms = 200.0;
    double wall_seconds = 600.0;
    double quiet_seconds = 120.0;
    bool corrupt = false;  // planted fault: every response has one payload bit flipped
};

void put16(std::vector<uint8_t>& bytes, uint16_t value) {
    bytes.push_back(static_cast<uint8_t>(value >> 8));
    bytes.push_back(static_cast<uint8_t>(value));
}

void put32(std::vector<uint8_t>& bytes, uint32_t value) {
    put16(bytes, static_cast<uint16_t>(value >> 16));
    put16(bytes, static_cast<uint16_t>(value));
}

uint16_t get16(const std::vector<uint8_t>& bytes, size_t at) { return static_cast<uint16_t>(bytes[at] << 8 | bytes[at + 1]); }

uint32_t get32(const std::vector<uint8_t>& bytes, size_t at) {
    return static_cast<uint32_t>(get16(bytes, at)) << 16 | get16(bytes, at + 2);
}

std::vector<uint8_t> udp_frame(const uint8_t* payload, size_t length) {
    std::vector<uint8_t> frame(device_mac, device_mac + 6);
    frame.insert(frame.end(), host_mac, host_mac + 6);
    put16(frame, 0x0800);
    size_t ip_start = frame.size();
    put16(frame, 0x4500);
    put16(frame, static_cast<uint16_t>(28 + length));
    put16(frame, 0x0001);
    put16(frame, 0x0000);
    put16(frame, 0x4011);
    put16(frame, 0x0000);
    put32(frame, host_ip);
    put32(frame, device_ip);
    uint32_t sum = 0;
    for (size_t i = ip_start; i < ip_start + 20; i += 2) sum += get16(frame, i);
    while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
    frame[ip_start + 10] = static_cast<uint8_t>(~sum >> 8);
    frame[ip_start + 11] = static_cast<uint8_t>(~sum);
    put16(frame, host_port);
    put16(frame, device_port);
    put16(frame, static_cast<uint16_t>(8 + length));
    put16(frame, 0x0000);
    frame.insert(frame.end(), payload, payload + length);
    while (frame.size() < 60) frame.push_back(0);
    return frame;
}

// UDP payload of a frame from the analyzer to the host address, or false
bool udp_payload(const std::vector<uint8_t>& frame, std::vector<uint8_t>& payload) {
    if (frame.size() < 42 || get16(frame, 12) != 0x0800 || frame[14] != 0x45 || frame[23] != 17) return false;
    if (std::memcmp(frame.data(), host_mac, 6) != 0 || get32(frame, 30) != host_ip || get16(frame, 36) != host_port)
        return false;
    size_t length = get16(frame, 38);
    if (length < 8 || 34 + length > frame.size()) return false;
    payload.assign(frame.begin() + 42, frame.begin() + 34 + static_cast<long>(length));
    return true;
}

tb::SpiFlashConfig flash_config() {
    tb::SpiFlashConfig config;
    config.program_ps = 20000000;
    config.block_erase_ps = 300000000;
    config.subsector_erase_ps = 100000000;
    return config;
}

int run(const Options& options, VerilatedContext* context) {
    int sock = socket(AF_INET, SOCK_DGRAM, 0);
    sockaddr_in local{};
    local.sin_family = AF_INET;
    local.sin_addr.s_addr = htonl(INADDR_LOOPBACK);
    local.sin_port = htons(static_cast<uint16_t>(options.port));
    if (sock < 0 || bind(sock, reinterpret_cast<sockaddr*>(&local), sizeof local) != 0) {
        std::printf("hostlink: FAIL cannot bind 127.0.0.1:%d\n", options.port);
        return 1;
    }
    fcntl(sock, F_SETFL, O_NONBLOCK);
    socklen_t local_length = sizeof local;
    getsockname(sock, reinterpret_cast<sockaddr*>(&local), &local_length);
    std::printf("hostlink: listening on 127.0.0.1:%u\n", ntohs(local.sin_port));
    std::fflush(stdout);

    auto top = std::make_unique<Vanalyzer_top>(context, "analyzer_top");
    tb::RgmiiPhy phy;
    tb::SpiFlash flash(flash_config());
    flash.load(0, tb::TestImage::make(0x01D, 0x1400, 3));
    flash.load(0x400000, tb::TestImage::make(0x601D, 0x1000, 4));
    flash.load(0xFF0000, tb::jump_record(0x400000));

    sockaddr_in peer{};
    bool have_peer = false;
    uint64_t requests = 0, responses = 0;
    const uint64_t end_ps = static_cast<uint64_t>(options.sim_ms * 1e9);
    auto wall_start = std::chrono::steady_clock::now();
    auto last_traffic = wall_start;
    std::string stop = "simulated-time limit";

    uint64_t next_osc = osc_half_ps, next_poll = socket_poll_ps;
    bool osc = false;
    tb::RgmiiRxPins rx;
    uint8_t last_txc = 0, last_tx_ctl = 0, last_txd = 0;
    uint8_t last_cs = 1, last_cclk = 0, last_mosi = 0;
    context->time(0);
    top->reset_n = 0;
    top->flash_miso = 1;
    top->eval();

    while (!context->gotFinish()) {
        uint64_t next = std::min({next_osc, next_poll, phy.next_rx_time(), flash.next_miso_change(context->time())});
        if (context->time() < reset_release_ps) next = std::min(next, reset_release_ps);
        if (top->eventsPending()) next = std::min(next, top->nextTimeSlot());
        if (next >= end_ps) break;
        context->time(next);

        if (next >= next_osc) {
            osc = !osc;
            top->osc_clk = osc;
            next_osc += osc_half_ps;
        }
        if (next >= reset_release_ps) top->reset_n = 1;
        if (phy.advance_rx(next, rx)) {
            top->rgmii_rxc = rx.rxc;
            top->rgmii_rx_ctl = rx.rx_ctl;
            top->rgmii_rxd = rx.rxd;
        }
        top->flash_miso = flash.miso(next);
        top->eval();

        uint8_t cclk = top->rootp->analyzer_top__DOT__flash_clock__DOT__USRMCLKI;
        if (top->flash_cs_n != last_cs || cclk != last_cclk || top->flash_mosi != last_mosi) {
            flash.pins(next, top->flash_cs_n, cclk, top->flash_mosi);
            last_cs = top->flash_cs_n;
            last_cclk = cclk;
            last_mosi = top->flash_mosi;
        }
        if (top->rgmii_txc != last_txc || top->rgmii_tx_ctl != last_tx_ctl || top->rgmii_txd != last_txd) {
            phy.tx_pins(next, top->rgmii_txc, top->rgmii_tx_ctl, top->rgmii_txd);
            last_txc = top->rgmii_txc;
            last_tx_ctl = top->rgmii_tx_ctl;
            last_txd = top->rgmii_txd;
        }

        while (!phy.received().empty()) {
            tb::RgmiiFrame frame = phy.received().front();
            phy.received().pop_front();
            std::vector<uint8_t> payload;
            if (!frame.fcs_ok || !udp_payload(frame.bytes, payload) || !have_peer) continue;
            if (options.corrupt && payload.size() > 20) payload.back() ^= 1;
            sendto(sock, payload.data(), payload.size(), 0, reinterpret_cast<sockaddr*>(&peer), sizeof peer);
            ++responses;
            last_traffic = std::chrono::steady_clock::now();
        }

        if (next >= next_poll) {
            next_poll += socket_poll_ps;
            uint8_t buffer[2048];
            sockaddr_in source{};
            socklen_t source_length = sizeof source;
            for (int i = 0; i < 16; ++i) {
                ssize_t length = recvfrom(sock, buffer, sizeof buffer, 0, reinterpret_cast<sockaddr*>(&source), &source_length);
                if (length <= 0) break;
                if (source.sin_addr.s_addr != htonl(INADDR_LOOPBACK)) continue;
                peer = source;
                have_peer = true;
                phy.send(udp_frame(buffer, static_cast<size_t>(length)));
                ++requests;
                last_traffic = std::chrono::steady_clock::now();
            }
            auto now = std::chrono::steady_clock::now();
            if (std::chrono::duration<double>(now - wall_start).count() > options.wall_seconds) {
                stop = "wall-clock limit";
                break;
            }
            if (std::chrono::duration<double>(now - last_traffic).count() > options.quiet_seconds) {
                stop = "no datagram for the quiet period";
                break;
            }
        }
        if (phy.failed() || flash.failed()) break;
        if (next > reset_release_ps && !top->rootp->analyzer_top__DOT__reboot_buffer__DOT__T) {
            stop = "reboot";
            break;
        }
    }
    top->final();
    close(sock);

    double simulated_ms = static_cast<double>(context->time()) * 1e-9;
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    if (phy.failed() || flash.failed()) {
        std::printf("hostlink: FAIL at %.3f ms: %s\n", simulated_ms,
                    phy.failed() ? phy.first_error().c_str() : flash.first_error().c_str());
        return 1;
    }
    if (context->gotFinish()) {
        std::printf("hostlink: FAIL simulation stopped by $finish at %.3f ms\n", simulated_ms);
        return 1;
    }
    if (stop == "reboot") {
        auto boot = tb::boot_select(flash);
        std::printf("hostlink: reboot at %.3f ms, boots %s 0x%08x (%s)\n", simulated_ms,
                    boot.image == tb::BootImage::primary ? "primary" : boot.image == tb::BootImage::golden ? "golden" : "nothing",
                    boot.identity, boot.reason.c_str());
    }
    std::printf("hostlink: stopped by the %s after %.3f ms simulated in %.1f s, %llu requests, %llu responses\n",
                stop.c_str(), simulated_ms, wall, static_cast<unsigned long long>(requests),
                static_cast<unsigned long long>(responses));
    return 0;
}

}  // namespace

int main(int argc, char** argv) {
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string argument = argv[i];
        auto value = [&]() -> const char* {
            if (i + 1 >= argc) {
                std::fprintf(stderr, "hostlink: %s needs a value\n", argument.c_str());
                std::exit(2);
            }
            return argv[++i];
        };
        if (argument == "--port") options.port = std::atoi(value());
        else if (argument == "--sim-ms") options.sim_ms = std::atof(value());
        else if (argument == "--wall-seconds") options.wall_seconds = std::atof(value());
        else if (argument == "--quiet-seconds") options.quiet_seconds = std::atof(value());
        else if (argument == "--corrupt") options.corrupt = true;
        else {
            std::fprintf(stderr, "usage: hostlink [--port N] [--sim-ms MS] [--wall-seconds S] [--quiet-seconds S] [--corrupt]\n");
            return 2;
        }
    }
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    return run(options, context.get());
}
