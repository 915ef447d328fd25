// RGMII PHY model self-test: its sender against an independent decoder, its
// receiver against a transmitter written here, and planted faults that the
// receiver must report
#include <algorithm>
#include <cstdio>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "rgmii_phy.hpp"

namespace {

using tb::RgmiiPhy;
using tb::RgmiiRxPins;
using tb::RgmiiSend;

std::vector<uint8_t> make_frame(unsigned length, unsigned seed) {
    // destination, source, type, payload; length without FCS
    std::vector<uint8_t> frame = {0x02, 0x00, 0x5A, 0x00, 0x00, 0x01, 0x02, 0x00, 0x5A, 0x00, 0x00, 0x02, 0x08, 0x00};
    uint32_t state = seed * 2654435761u + 1;
    while (frame.size() < length) {
        state = state * 1103515245u + 12345u;
        frame.push_back(static_cast<uint8_t>(state >> 16));
    }
    frame.resize(length);
    return frame;
}

std::vector<uint8_t> line_of(const std::vector<uint8_t>& frame, unsigned preamble = 7, bool corrupt = false) {
    std::vector<uint8_t> line(preamble, 0x55);
    line.push_back(0xD5);
    std::vector<uint8_t> body = frame;
    tb::append_fcs(body);
    if (corrupt) body.back() ^= 0x80;
    line.insert(line.end(), body.begin(), body.end());
    return line;
}

// Independent decoder of the receive pins: samples at both RXC edges, and
// the data must stay still for 1.5 ns either side of each edge
struct Decoder {
    struct Frame {
        std::vector<uint8_t> line;
        bool error = false;
        unsigned gap = 0;
    };
    std::vector<Frame> frames;
    unsigned timing_problems = 0;
    RgmiiRxPins last{};
    uint64_t last_change = 0, last_edge = 0;
    uint8_t low = 0;
    bool dv = false, in_frame = false;
    unsigned idle = 0;
    Frame current;

    void pins(uint64_t time, const RgmiiRxPins& now) {
        bool data = now.rxd != last.rxd || now.rx_ctl != last.rx_ctl;
        bool edge = now.rxc != last.rxc;
        if (data && last_edge && time - last_edge < 1500) ++timing_problems;
        if (edge) {
            if (data || (last_change > last_edge && time - last_change < 1500)) ++timing_problems;
            if (now.rxc) {
                dv = last.rx_ctl;
                low = last.rxd;
            } else {
                bool er = last.rx_ctl != dv;
                uint8_t byte = static_cast<uint8_t>(low | (last.rxd << 4));
                if (dv) {
                    if (!in_frame) {
                        current = Frame{};
                        current.gap = idle;
                    }
                    in_frame = true;
                    current.line.push_back(byte);
                    current.error = current.error || er;
                } else {
                    if (in_frame) {
                        frames.push_back(current);
                        idle = 0;
                    }
                    in_frame = false;
                    ++idle;
                }
            }
            last_edge = time;
        }
        if (data) last_change = time;
        last = now;
    }
};

// Transmit pins as a MAC drives them: data from the mem clock, TXC 2 ns
// later (90 degrees), so each TXC edge is centred on its nibble
struct Transmitter {
    bool swap_nibbles = false;
    int64_t clock_shift_ps = 0;
    struct Line { std::vector<uint8_t> bytes; unsigned gap; int error_at; };
    std::vector<Line> lines;

    void run(RgmiiPhy& phy) const {
        std::map<uint64_t, std::array<int, 3>> events;  // txc, ctl, txd; -1 unchanged
        auto at = [&](uint64_t t) -> std::array<int, 3>& {
            auto found = events.find(t);
            if (found == events.end()) found = events.emplace(t, std::array<int, 3>{-1, -1, -1}).first;
            return found->second;
        };
        uint64_t cycle = 4;
        auto clock = [&](uint64_t c) {
            at(c * 8000 + 2000 + clock_shift_ps)[0] = 1;
            at(c * 8000 + 6000 + clock_shift_ps)[0] = 0;
        };
        for (const auto& line : lines) {
            for (unsigned i = 0; i < line.gap; ++i, ++cycle) {
                at(cycle * 8000)[1] = 0;
                at(cycle * 8000)[2] = 0;
                at(cycle * 8000 + 4000)[1] = 0;
                at(cycle * 8000 + 4000)[2] = 0;
                clock(cycle);
            }
            for (size_t i = 0; i < line.bytes.size(); ++i, ++cycle) {
                uint8_t byte = line.bytes[i];
                uint8_t first = swap_nibbles ? byte >> 4 : byte & 0xF;
                uint8_t second = swap_nibbles ? byte & 0xF : byte >> 4;
                bool error = line.error_at >= 0 && static_cast<long>(i) == line.error_at + 8;
                at(cycle * 8000)[1] = 1;
                at(cycle * 8000)[2] = first;
                at(cycle * 8000 + 4000)[1] = error ? 0 : 1;
                at(cycle * 8000 + 4000)[2] = second;
                clock(cycle);
            }
        }
        for (unsigned i = 0; i < 16; ++i, ++cycle) {
            at(cycle * 8000)[1] = 0;
            at(cycle * 8000)[2] = 0;
            clock(cycle);
        }
        bool txc = false, ctl = false;
        uint8_t txd = 0;
        for (const auto& [time, change] : events) {
            if (change[0] >= 0) txc = change[0];
            if (change[1] >= 0) ctl = change[1];
            if (change[2] >= 0) txd = static_cast<uint8_t>(change[2]);
            phy.tx_pins(time, txc, ctl, txd);
        }
    }
};

}  // namespace

int main() {
    int failures = 0;
    auto verdict = [&](bool ok, const std::string& text) {
        std::printf("rgmii-selftest: %s %s\n", ok ? "PASS" : "FAIL", text.c_str());
        if (!ok) ++failures;
    };

    // CRC-32 check value of the standard
    const char* check = "123456789";
    uint32_t crc = tb::ethernet_crc(reinterpret_cast<const uint8_t*>(check), 9);
    char text[200];
    std::snprintf(text, sizeof text, "CRC-32 of \"123456789\" is 0x%08x, expected 0xcbf43926", crc);
    verdict(crc == 0xCBF43926u, text);

    // Sender: frames of several lengths, a bad FCS, a runt, an oversize frame,
    // back to back at the minimum gap and an RX_ER byte, decoded independently
    {
        RgmiiPhy::Config config;
        config.ppm = 100.0;
        RgmiiPhy phy(config);
        struct Sent { std::vector<uint8_t> frame; RgmiiSend how; };
        std::vector<Sent> sent;
        unsigned lengths[] = {60, 61, 100, 1514, 40, 1600, 60, 60, 60, 200};
        for (unsigned i = 0; i < 10; ++i) {
            RgmiiSend how;
            how.gap_bytes = i >= 6 ? 12 : 20 + i;
            how.corrupt_fcs = i == 2;
            how.error_at = i == 9 ? 50 : -1;
            sent.push_back({make_frame(lengths[i], i), how});
            phy.send(sent.back().frame, how);
        }
        Decoder decoder;
        RgmiiRxPins pins;
        uint64_t idle_since = 0;
        for (;;) {
            uint64_t t = phy.next_rx_time();
            if (phy.advance_rx(t, pins)) decoder.pins(t, pins);
            if (!phy.rx_idle()) idle_since = 0;
            else if (!idle_since) idle_since = t;
            else if (t - idle_since > 100000) break;
        }
        bool ok = decoder.frames.size() == sent.size() && decoder.timing_problems == 0;
        std::string detail = std::to_string(decoder.frames.size()) + " frames decoded, " +
                             std::to_string(decoder.timing_problems) + " timing problems";
        for (size_t i = 0; ok && i < sent.size(); ++i) {
            if (decoder.frames[i].line != line_of(sent[i].frame, 7, sent[i].how.corrupt_fcs)) {
                ok = false;
                detail += ", frame " + std::to_string(i) + " differs";
            }
            if (decoder.frames[i].error != (sent[i].how.error_at >= 0)) {
                ok = false;
                detail += ", RX_ER wrong on frame " + std::to_string(i);
            }
            if (i > 0 && decoder.frames[i].gap != sent[i].how.gap_bytes) {
                ok = false;
                detail += ", gap " + std::to_string(decoder.frames[i].gap) + " before frame " + std::to_string(i);
            }
        }
        verdict(ok, "sender: " + detail + " (bad FCS, runt, oversize, minimum gaps, RX_ER, 100 ppm)");
    }

    // Receiver: good frames at the minimum gap pass with their bytes and no error
    {
        RgmiiPhy phy;
        Transmitter transmitter;
        std::vector<std::vector<uint8_t>> frames;
        for (unsigned i = 0; i < 6; ++i) {
            frames.push_back(make_frame(60 + 290 * i, 10 + i));
            transmitter.lines.push_back({line_of(frames.back()), 12, -1});
        }
        transmitter.run(phy);
        bool ok = !phy.failed() && phy.received().size() == frames.size();
        for (size_t i = 0; ok && i < frames.size(); ++i)
            ok = phy.received()[i].bytes == frames[i] && phy.received()[i].fcs_ok;
        verdict(ok, "receiver: " + std::to_string(phy.received().size()) + " of 6 frames received intact" +
                        (phy.failed() ? ", " + phy.first_error() : ""));
    }

    // Planted transmitter faults, each of which the receiver must report
    struct Plant {
        const char* name;
        const char* expected;
        std::function<void(Transmitter&)> setup;
    };
    std::vector<Plant> plants = {
        {"corrupted frame (one FCS bit)", "bad FCS",
         [](Transmitter& t) { t.lines.push_back({line_of(make_frame(100, 1), 7, true), 12, -1}); }},
        {"corrupted frame (one payload bit)", "bad FCS",
         [](Transmitter& t) { auto l = line_of(make_frame(100, 1)); l[40] ^= 4; t.lines.push_back({l, 12, -1}); }},
        {"gap of 11 bytes", "transmit gap of 11",
         [](Transmitter& t) { t.lines.push_back({line_of(make_frame(60, 1)), 12, -1});
                              t.lines.push_back({line_of(make_frame(60, 2)), 11, -1}); }},
        {"runt of 63 bytes", "63 bytes with FCS", [](Transmitter& t) { t.lines.push_back({line_of(make_frame(59, 1)), 12, -1}); }},
        {"oversize of 1,519 bytes", "1519 bytes with FCS",
         [](Transmitter& t) { t.lines.push_back({line_of(make_frame(1515, 1)), 12, -1}); }},
        {"short preamble", "preamble of 6 bytes", [](Transmitter& t) { t.lines.push_back({line_of(make_frame(60, 1), 6), 12, -1}); }},
        {"nibbles swapped", "delimiter 0x5d",
         [](Transmitter& t) { t.swap_nibbles = true; t.lines.push_back({line_of(make_frame(60, 1)), 12, -1}); }},
        {"TX_ER in a frame", "carries TX_ER", [](Transmitter& t) { t.lines.push_back({line_of(make_frame(60, 1)), 12, 20}); }},
        {"clock 1.5 ns early (setup 0.5 ns)", "transmit setup time",
         [](Transmitter& t) { t.clock_shift_ps = -1500; t.lines.push_back({line_of(make_frame(60, 1)), 12, -1}); }},
        {"clock 1.5 ns late (hold 0.5 ns)", "transmit hold time",
         [](Transmitter& t) { t.clock_shift_ps = 1500; t.lines.push_back({line_of(make_frame(60, 1)), 12, -1}); }},
    };
    for (const auto& plant : plants) {
        RgmiiPhy phy;
        Transmitter transmitter;
        plant.setup(transmitter);
        transmitter.run(phy);
        bool caught = false;
        for (const auto& error : phy.errors())
            if (error.find(plant.expected) != std::string::npos) caught = true;
        verdict(caught, std::string("planted ") + plant.name + ": " + (phy.failed() ? phy.first_error() : "no error reported"));
    }

    std::printf("rgmii-selftest: %s\n", failures == 0 ? "PASS" : "FAIL");
    return failures == 0 ? 0 : 1;
}
