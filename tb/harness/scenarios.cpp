#include "scenarios.hpp"

#include <algorithm>
#include <cstdio>
#include <memory>

#include "records.hpp"
#include "samodel/statistics.hpp"

namespace tb {

namespace {

constexpr uint32_t golden_base = 0x400000;
constexpr uint32_t jump_base = 0xFF0000;
constexpr uint32_t old_identity = 0x01D;
constexpr uint32_t new_identity = 0x2E3;
constexpr uint32_t golden_identity = 0x601D;

std::string hex(uint32_t value) {
    char text[16];
    std::snprintf(text, sizeof text, "0x%08x", value);
    return text;
}

std::function<void(const Response&)> expect(ScenarioContext& c, const std::string& what, Status status) {
    return [&c, what, status](const Response& response) {
        if (response.status != status)
            c.fail(what + ": answered " + status_name(response.status) + ", expected " + status_name(status));
    };
}

void load_board_flash(ScenarioContext& c, const std::vector<uint8_t>& primary, const std::vector<uint8_t>& golden) {
    c.board->flash.load(0, primary);
    c.board->flash.load(golden_base, golden);
    c.board->flash.load(jump_base, jump_record(golden_base));
}

// A reboot must boot this image; checked once reboot_n has been pulled
void expect_boot(ScenarioContext& c, BootImage image, uint32_t identity, const std::string& why) {
    c.host->wait_until([&c]() { return !c.board->boots.empty(); }, "reboot_n");
    c.host->act([&c, image, identity, why]() {
        const BootResult& boot = c.board->boots.back();
        if (boot.image != image || boot.identity != identity)
            c.fail(why + ": the device would boot " + hex(boot.identity) + " (" + boot.reason + "), expected " + hex(identity));
    }, "boot check");
}

// Flash update in the writer's order. cut_step: power lost in that step's
// program or erase (0 invalidate, 1 erase, then the pages from 1, the last
// being page 0), or -1 for a complete update followed by a reboot.
void flash_update(ScenarioContext& c, int cut_step) {
    auto old_image = TestImage::make(old_identity, 0x2000, 1);
    auto golden = TestImage::make(golden_identity, 0x1800, 3);
    auto image = std::make_shared<std::vector<uint8_t>>(TestImage::make(new_identity, 0x300, 2));
    load_board_flash(c, old_image, golden);
    uint32_t pages = static_cast<uint32_t>((image->size() + 255) / 256);

    c.host->open(0x5EED0001);
    int step = 0;
    bool cut = false;
    auto command = [&](uint8_t code, uint32_t address, std::vector<uint32_t> payload, const std::string& what) {
        if (cut) return;
        if (step == cut_step) {
            cut = true;
            c.host->act([&c]() { c.cut_power_in_next_flash_operation(); }, "arm the power cut");
            HostOperation operation;
            operation.request.opcode = Opcode::flash;
            operation.request.flash_command = code;
            operation.request.address = address;
            operation.request.length = static_cast<uint16_t>(payload.size());
            operation.request.payload = payload;
            operation.expect_no_response = true;
            operation.label = what + " with the power cut";
            operation.done = [&c, what](const Response&) {
                if (!c.power_cut()) c.fail(what + ": the flash never started the operation that was to be cut");
            };
            c.host->raw(operation);
            // the device is unpowered now; at the next configuration it loads the golden image
            c.host->act([&c, what]() {
                BootResult boot = boot_select(c.board->flash);
                if (boot.image != BootImage::golden || boot.identity != golden_identity)
                    c.fail("power lost in " + what + ": the device would boot " + hex(boot.identity) + " (" + boot.reason +
                           "), expected the golden image");
            }, "boot check after the power cut");
        } else {
            c.host->flash(code, address, payload, expect(c, what, Status::ok));
        }
        ++step;
    };

    command(3, 0, {}, "invalidate");
    if (!cut) c.host->read(reg::flash_status, [&c](uint32_t value) {
        if (!(value & 8)) c.fail("FLASH_STATUS " + hex(value) + " after the invalidate, bit 3 clear");
    });
    command(4, 0, {}, "erase of block 0");
    for (uint32_t page = 1; page < pages; ++page) command(5, page << 8, page_words(*image, page), "program of page " + std::to_string(page));
    if (!cut) {
        uint32_t crc = TestImage::verify_crc(*image) ^ (c.plant == "verify_crc" ? 1u : 0u);
        c.host->flash(6, 0, {static_cast<uint32_t>(image->size() - 256), crc}, expect(c, "verify", Status::ok));
        c.host->read(reg::flash_status, [&c](uint32_t value) {
            if (!(value & 16)) c.fail("FLASH_STATUS " + hex(value) + " after the verify, not armed (bit 4)");
        });
    }
    command(5, 0, page_words(*image, 0), "program of page 0");
    if (cut) return;

    auto response_time = std::make_shared<uint64_t>(0);
    c.host->reboot([&c, response_time](const Response& response) {
        *response_time = response.time_ps;
        if (response.status != Status::ok) c.fail(std::string("reboot answered ") + status_name(response.status));
    });
    expect_boot(c, BootImage::primary, new_identity, "complete update");
    c.host->act([&c, response_time]() {
        const BoardEvent& pull = c.board->reboots.front();
        if (pull.time_ps < *response_time + 900000000ull)
            c.fail("reboot_n fell " + std::to_string((pull.time_ps - *response_time) / 1000000) +
                   " us after the reboot response, the specification's delay is 1 ms");
    }, "reboot delay");
}

// Refusals of the writer: order, address window, verify
void flash_refusals(ScenarioContext& c) {
    auto old_image = TestImage::make(old_identity, 0x2000, 1);
    auto golden = std::make_shared<std::vector<uint8_t>>(TestImage::make(golden_identity, 0x1800, 3));
    load_board_flash(c, old_image, *golden);
    auto commands = std::make_shared<uint64_t>(0);

    c.host->open(0x5EED0002);
    c.host->flash(4, 0, {}, expect(c, "erase before the invalidate", Status::refused_order));
    c.host->read(reg::flash_status, [&c](uint32_t value) {
        if (!(value & 4)) c.fail("FLASH_STATUS " + hex(value) + " after an order refusal, bit 2 clear");
    });
    c.host->act([&c, commands]() { *commands = c.board->flash.commands(); }, "count flash commands");
    c.host->flash(4, golden_base, {}, expect(c, "erase in the golden image", Status::refused_address));
    c.host->flash(5, golden_base + 0x100, page_words(*golden, 1), expect(c, "program in the golden image", Status::refused_address));
    c.host->flash(4, jump_base, {}, expect(c, "erase of the jump record", Status::refused_address));
    c.host->read(reg::flash_status, [&c](uint32_t value) {
        if (!(value & 2)) c.fail("FLASH_STATUS " + hex(value) + " after an address refusal, bit 1 clear");
    });
    c.host->act([&c, commands, golden]() {
        if (c.board->flash.commands() != *commands)
            c.fail("refused golden-region commands reached the flash (" + std::to_string(c.board->flash.commands() - *commands) +
                   " SPI commands)");
        if (c.board->flash.read(golden_base, golden->size()) != *golden) c.fail("the golden image changed");
    }, "no SPI transfer for a refusal");
    c.host->flash(3, 0, {}, expect(c, "invalidate", Status::ok));
    c.host->flash(5, 0, page_words(old_image, 0), expect(c, "program of page 0 before a verify", Status::refused_order));
    c.host->flash(6, 0, {0x100, 0x12345678}, expect(c, "verify with a wrong CRC", Status::verify_failed));
    c.host->read(reg::flash_status, [&c](uint32_t value) {
        if ((value & 16) || !(value & 32)) c.fail("FLASH_STATUS " + hex(value) + " after a failed verify, armed or bit 5 clear");
    });
    c.host->flash(1, 0, {}, [&c](const Response& response) {
        if (response.status != Status::ok || response.payload.size() != 1 || (response.payload[0] & 0xFFFFFF) != 0xEF4018)
            c.fail("read ID answered " + std::string(status_name(response.status)) +
                   (response.payload.empty() ? "" : " with " + hex(response.payload[0])));
    });
    c.host->flash(2, golden_base, {}, [&c, golden](const Response& response) {
        if (response.status != Status::ok || response.payload != page_words(*golden, 0))
            c.fail(std::string("read page of the golden image answered ") + status_name(response.status) +
                   (response.status == Status::ok ? " with other data" : ""));
    });
}

// A request with nonces and a sequence number of its own; nonce and
// sequence come from the shared values when they are given
HostOperation raw_request(Opcode opcode, uint32_t address, std::vector<uint32_t> payload, uint16_t length,
                          std::shared_ptr<uint32_t> host_nonce, std::shared_ptr<uint32_t> bridge_nonce, uint32_t sequence,
                          std::function<void(const Response&)> done, const std::string& label) {
    HostOperation operation;
    operation.request.opcode = opcode;
    operation.request.sequence = sequence;
    operation.request.address = address;
    operation.request.length = length;
    operation.request.payload = std::move(payload);
    operation.keep_nonces = true;
    operation.fresh_sequence = false;
    operation.final_stale = true;
    operation.prepare = [host_nonce, bridge_nonce](Request& request) {
        request.host_nonce = host_nonce ? *host_nonce : 0;
        request.bridge_nonce = bridge_nonce ? *bridge_nonce : 0;
    };
    operation.done = std::move(done);
    operation.label = label;
    return operation;
}

std::shared_ptr<uint32_t> shared(uint32_t value) { return std::make_shared<uint32_t>(value); }

void check_read(ScenarioContext& c, uint32_t address, uint32_t expected, const std::string& why) {
    c.host->read(address, [&c, expected, why, address](uint32_t value) {
        if (value != expected) c.fail(why + ": " + hex(address) + " reads " + hex(value) + ", expected " + hex(expected));
    });
}

// Sessions, the sequence window, replays and bad requests (planned bridge
// cases 5, 6, 8, 10, 13, 14 and 16)
void bridge_protocol(ScenarioContext& c) {
    HostClient& h = *c.host;
    auto host1 = shared(0x1111), bridge1 = shared(0), host2 = shared(0x2222);

    h.raw(raw_request(Opcode::write, reg::scratch, {0x0BAD}, 1, host1, nullptr, 0,
                      expect(c, "write without a session", Status::state_lost), "write without a session"));
    h.open(0x1111, [&c, bridge1](const Response& r) {
        if (r.status != Status::ok || r.bridge_nonce == 0) c.fail("first open answered " + std::string(status_name(r.status)));
        *bridge1 = r.bridge_nonce;
    });
    h.open(0x1111, [&c, bridge1](const Response& r) {
        if (r.status != Status::ok || r.bridge_nonce != *bridge1)
            c.fail("open with the same host nonce gave bridge nonce " + hex(r.bridge_nonce) + ", expected " + hex(*bridge1));
    });
    h.write(reg::scratch, 0xA5A5A5A5);                                   // sequence 0
    check_read(c, reg::scratch, 0xA5A5A5A5, "after the write");          // 1

    // 0 is now the last number minus one: its resend, even with other data,
    // gets the cached response and is not executed
    h.raw(raw_request(Opcode::write, reg::scratch, {0xDEAD0000}, 1, host1, bridge1, 0,
                      expect(c, "resend of sequence 0", Status::ok), "resend of sequence 0"));
    check_read(c, reg::scratch, 0xA5A5A5A5, "after the resend of sequence 0");  // 2
    h.raw(raw_request(Opcode::write, reg::scratch, {0xDEAD0000}, 1, host1, bridge1, 0,
                      expect(c, "sequence 0 after sequence 2", Status::stale), "late copy of sequence 0"));

    // 4 before 3: out-of-order and not executed, then 3 and 4 in order
    h.raw(raw_request(Opcode::write, reg::scratch, {0xBEEF0004}, 1, host1, bridge1, 4,
                      expect(c, "sequence 4 before 3", Status::out_of_order), "sequence 4 before 3"));
    check_read(c, reg::scratch, 0xA5A5A5A5, "after the out-of-order request");  // 3
    h.raw(raw_request(Opcode::write, reg::scratch, {0xBEEF0004}, 1, host1, bridge1, 4,
                      expect(c, "sequence 4 after 3", Status::ok), "sequence 4 after 3"));
    h.act([&h]() { h.set_next_sequence(5); }, "sequence 5 next");
    check_read(c, reg::scratch, 0xBEEF0004, "after sequence 4");         // 5

    // Bad requests: answered bad request, twice, nothing cached, number 6 unused
    struct Bad {
        const char* what;
        std::function<void(Request&)> spoil;
    };
    std::vector<Bad> bad = {
        {"bad magic", [](Request& r) { r.raw = request_bytes(r); r.raw[0] = 0x53; r.raw[1] = 0x42; }},
        {"bad version", [](Request& r) { r.raw = request_bytes(r); r.raw[2] = 2; }},
        {"unknown opcode", [](Request& r) { r.opcode = static_cast<Opcode>(0x77); }},
        {"read of length 2", [](Request& r) { r.opcode = Opcode::read; r.length = 2; r.payload.clear(); }},
        {"unaligned address", [](Request& r) { r.address = reg::scratch + 2; }},
        {"datagram shorter than its length", [](Request& r) { r.length = 3; }},
        {"unknown flash command", [](Request& r) { r.opcode = Opcode::flash; r.flash_command = 9; r.length = 0; r.payload.clear(); }},
    };
    for (const auto& b : bad)
        for (int copy = 0; copy < 2; ++copy) {
            HostOperation operation = raw_request(Opcode::write, reg::scratch, {0x0BAD0006}, 1, host1, bridge1, 6,
                                                  expect(c, b.what, Status::bad_request), b.what);
            auto prepare = operation.prepare;
            auto spoil = b.spoil;
            operation.prepare = [prepare, spoil](Request& r) {
                prepare(r);
                spoil(r);
            };
            h.raw(operation);
        }
    h.act([&h]() { h.set_next_sequence(6); }, "sequence 6 next");
    h.write(reg::scratch, 0x600D0006);                                   // 6
    check_read(c, reg::scratch, 0x600D0006, "after the bad requests");   // 7

    // A new host nonce replaces the session, the old one gets state-lost
    h.open(0x2222, [&c, bridge1](const Response& r) {
        if (r.status != Status::ok || r.bridge_nonce == *bridge1)
            c.fail("open with a new host nonce gave bridge nonce " + hex(r.bridge_nonce) + " (" + status_name(r.status) + ")");
    });
    h.raw(raw_request(Opcode::write, reg::scratch, {0x0BAD0008}, 1, host1, bridge1, 8,
                      expect(c, "request of the replaced session", Status::state_lost), "request of the replaced session"));
    check_read(c, reg::scratch, 0x600D0006, "in the new session");       // new session, 0
    (void)host2;
}

constexpr uint32_t waveform_table = 0x600000;
constexpr uint32_t waveform_area = 0x700000;
constexpr uint32_t waveform_slot = 0x40000;
constexpr uint32_t capture_slot = 0x20000;
constexpr uint32_t capture_descriptor = 0x12000;

uint32_t symbol_word(const samodel::IQ& x, const samodel::IQ& y) {
    return uint32_t(uint8_t(x.i)) << 24 | uint32_t(uint8_t(x.q)) << 16 | uint32_t(uint8_t(y.i)) << 8 | uint8_t(y.q);
}

// Block `block` of the case into a waveform slot in bursts of 256 words, then its table entry
void upload_block(ScenarioContext& c, unsigned block, unsigned slot) {
    const samodel::BlockStimulus& stimulus = (*c.stimuli)[block];
    std::vector<uint32_t> words;
    for (size_t k = 0; k < stimulus.x.size(); ++k) words.push_back(symbol_word(stimulus.x[k], stimulus.y[k]));
    for (size_t at = 0; at < words.size(); at += 256) {
        std::vector<uint32_t> burst(words.begin() + at, words.begin() + std::min(words.size(), at + 256));
        c.host->burst_write(reg::sdram_window + waveform_area + slot * waveform_slot + 4 * at, burst);
    }
    const samodel::BlockOutcome& outcome = c.expected->blocks[block].outcome;
    c.host->burst_write(reg::sdram_window + waveform_table + 16 * slot,
                        {stimulus.block, static_cast<uint32_t>(stimulus.x.size()), outcome.header_good ? 1u : 0u, 0u});
}

// Blocks first to first + count - 1 of the case, once they have run live,
// uploaded through bursts into waveform slots 0 on and played back. Every
// played block must give the same record as live, and with statistics
// compared, the same histogram and error-vector contribution again.
void playback(ScenarioContext& c, unsigned first, unsigned count) {
    HostClient& h = *c.host;
    if (first + count > c.stimuli->size()) {
        c.fail("playback of blocks beyond the case");
        return;
    }
    h.open(0x5EED0003);
    h.wait_until([&c]() { return c.results_done(); }, "live records");
    for (unsigned slot = 0; slot < count; ++slot) upload_block(c, first + slot, slot);
    h.write(reg::core_source, 1);
    h.write(reg::play_first, 0);
    h.write(reg::play_count, count);
    h.act([&c, first, count]() {
        for (unsigned slot = 0; slot < count; ++slot) {
            const samodel::BlockResult& block = c.expected->blocks[first + slot];
            c.expect_records(block.words);
            if (c.statistics && !block.words.empty() && (block.words[0] >> 24) == 0xB1) {
                // its position among the committed blocks
                unsigned position = 0;
                for (unsigned b = 0; b < first + slot; ++b)
                    if (!c.expected->blocks[b].words.empty() && (c.expected->blocks[b].words[0] >> 24) == 0xB1) ++position;
                c.statistics->expect_again(position);
            }
        }
    }, "expect the played records");
    h.write(reg::play_ctrl, 1);
    h.wait_until([&c]() { return c.results_done(); }, "played records");
    h.read(reg::play_blocks, [&c, count](uint32_t value) {
        if (value != count) c.fail("PLAY_BLOCKS reads " + std::to_string(value) + ", expected " + std::to_string(count));
    });
    h.read(reg::play_status, [&c](uint32_t value) {
        if (value & 1) c.fail("PLAY_STATUS " + hex(value) + " still running after the last block");
    });
    if (c.statistics) h.wait_until([&c]() { return !c.statistics->pending(); }, "the played blocks' merges");
}

// Histograms and error-vector sums read through the bridge at the end: a
// swap makes the copy of every block merged so far the held one, which is
// read in bursts of 256 words and compared with the model bin by bin
void statistics_readout(ScenarioContext& c) {
    HostClient& h = *c.host;
    if (!c.statistics) {
        c.fail("statistics readout without the statistics comparison");
        return;
    }
    h.open(0x5EED0004);
    h.wait_until([&c]() { return c.results_done() && !c.statistics->pending(); }, "every merge and commit");
    h.write(reg::hist_ctrl, 1);
    h.poll(reg::hist_status, [](uint32_t value) { return !(value & 2); }, "the end of the swap");
    h.read(reg::hist_held_blocks, [&c](uint32_t value) {
        const auto& model = c.statistics->histograms();
        if (value != model.blocks(model.held()))
            c.fail("HIST_HELD_BLOCKS reads " + std::to_string(value) + ", the model holds " +
                   std::to_string(model.blocks(model.held())));
    });
    for (unsigned burst = 0; burst < 32; ++burst)
        h.burst_read(reg::histogram_window + 1024 * burst, 256, [&c, burst](const std::vector<uint32_t>& words) {
            const auto& model = c.statistics->histograms();
            unsigned plane = burst / 16;
            for (unsigned i = 0; i < 256; ++i) {
                unsigned w = (burst % 16) * 256 + i;
                uint32_t want = model.copy(model.held(), plane)[w];
                if (words[i] != want) {
                    c.fail(std::string("held histogram read through the bridge: ") + (plane ? "Y" : "X") + " bin " +
                           std::to_string(w) + " reads " + std::to_string(words[i]) + ", expected " + std::to_string(want));
                    return;
                }
            }
        });
    auto snapshot = std::make_shared<std::vector<uint32_t>>();
    h.burst_read(reg::error_vector_window, 256, [snapshot](const std::vector<uint32_t>& words) {
        snapshot->insert(snapshot->end(), words.begin(), words.end());
    });
    h.burst_read(reg::error_vector_window + 1024, 68, [&c, snapshot](const std::vector<uint32_t>& words) {
        snapshot->insert(snapshot->end(), words.begin(), words.end());
        std::vector<uint32_t> want = c.statistics->error_vectors().snapshot();
        for (size_t i = 0; i < want.size(); ++i)
            if ((*snapshot)[i] != want[i]) {
                c.fail("error-vector snapshot read through the bridge: word " + std::to_string(i) + " reads " +
                       hex((*snapshot)[i]) + ", expected " + hex(want[i]));
                return;
            }
    });
}

// The drained slot of capture `number` (slot number mod 32) against the symbols that entered the
// chain: a contiguous run of them with the block and trigger flags, its
// descriptor, and one trigger output pulse of 128 core cycles. A slip
// trigger (source_bit 0) may name either polarization, or both.
void check_capture(ScenarioContext& c, const std::vector<uint32_t>& d, const std::string& source, uint32_t source_bit,
                   uint32_t post, uint32_t number) {
    if (d.size() != 16) return;
    if ((d[0] >> 24) != 0xB3) c.fail("capture descriptor word 0 is " + hex(d[0]));
    uint32_t sources = d[0] & 0x00F00000;
    if (source_bit ? sources != source_bit : (sources & 0x00C00000) != 0 || sources == 0)
        c.fail("capture descriptor sources " + hex(sources) + " for a " + source + " trigger");
    if (d[1] != number) c.fail("capture number " + std::to_string(d[1]) + ", expected " + std::to_string(number));
    if (d[5] != post) c.fail("capture descriptor P " + std::to_string(d[5]) + ", expected " + std::to_string(post));
    unsigned valid = d[0] & 0x7FFF;
    unsigned trigger = d[2] & 0x3FFF;
    if (valid == 0 || valid > 16384) {
        c.fail("capture holds " + std::to_string(valid) + " symbols");
        return;
    }
    if (trigger + 1 + post != valid) c.fail("capture trigger at " + std::to_string(trigger) + " of " + std::to_string(valid) +
                                            " symbols, not " + std::to_string(post) + " before the newest");

    // the symbols that entered the chain, in order, with their block flags
    std::vector<uint32_t> stream;
    std::vector<uint8_t> flags;
    std::vector<uint32_t> k_of;
    for (size_t b = 0; b < c.stimuli->size(); ++b) {
        const auto& block = (*c.stimuli)[b];
        if (!c.expected->blocks[b].outcome.valid) continue;
        for (size_t k = 0; k < block.x.size(); ++k) {
            stream.push_back(symbol_word(block.x[k], block.y[k]));
            flags.push_back(static_cast<uint8_t>((k == 0 ? 1 : 0) | (k + 1 == block.x.size() ? 2 : 0)));
            k_of.push_back(static_cast<uint32_t>(k));
        }
    }
    std::vector<uint32_t> words(valid);
    std::vector<uint8_t> got_flags(valid);
    for (unsigned i = 0; i < valid; ++i) {
        uint32_t slot = (number % 32) * capture_slot;
        words[i] = c.board->sdram.peek_word(slot + 4 * i);
        got_flags[i] = static_cast<uint8_t>((c.board->sdram.peek_word(slot + 0x10000 + 4 * (i / 8)) >> (4 * (i % 8))) & 0xF);
    }
    // where the capture starts in the stream: the trigger symbol is unique with its neighbours
    size_t start = stream.size();
    for (size_t at = 0; at + valid <= stream.size() && start == stream.size(); ++at) {
        bool match = true;
        for (unsigned i = 0; i < valid && match; i += 97) match = stream[at + i] == words[i];
        if (match && std::equal(words.begin(), words.end(), stream.begin() + static_cast<long>(at))) start = at;
    }
    if (start == stream.size()) {
        c.fail("the captured symbols are no contiguous run of the symbols that entered the chain (first word " +
               hex(words[0]) + ")");
        return;
    }
    for (unsigned i = 0; i < valid; ++i) {
        uint8_t want = static_cast<uint8_t>(flags[start + i] | (i == trigger ? 4 : 0));
        if (got_flags[i] != want) {
            c.fail("capture flags of symbol " + std::to_string(i) + " are " + std::to_string(got_flags[i]) + ", expected " +
                   std::to_string(want));
            return;
        }
    }
    if ((d[3] & 0xFFFF) != (k_of[start + valid - 1] & 0xFFFF))
        c.fail("capture descriptor k of the newest symbol " + std::to_string(d[3] & 0xFFFF) + ", expected " +
               std::to_string(k_of[start + valid - 1]));
    // one trigger output pulse of 128 core cycles (1.42 us)
    const auto& pulses = c.board->trigger_pulses;
    if (pulses.size() != 1 || pulses[0].second < 1400000 || pulses[0].second > 1440000)
        c.fail("trigger_out gave " + std::to_string(pulses.size()) + " pulses" +
               (pulses.empty() ? "" : ", the first " + std::to_string(pulses[0].second) + " ps long"));
}

// Capture: the ring armed with a post-trigger count, one trigger from the
// given source, the drained slot checked against the symbols that entered
// the chain (a contiguous run of them with the block and trigger flags), the
// descriptor, CAP_DONE, CAP_MISSED and the trigger output pulse. With
// second, another host trigger comes while the ring is frozen and draining.
void capture(ScenarioContext& c, const std::string& source, bool second) {
    HostClient& h = *c.host;
    constexpr uint32_t post = 2000;
    uint32_t enables = source == "host" ? 8 : source == "pin" ? 4 : 3;
    uint32_t source_bit = source == "host" ? 1u << 23 : source == "pin" ? 1u << 22 : 0;

    h.open(0x5EED0005);
    h.write(reg::cap_post, post);
    h.write(reg::cap_config, enables);
    h.write(reg::cap_ctrl, 1);
    h.poll(reg::cap_status, [](uint32_t value) { return (value & 3) == 1; }, "the armed ring");
    h.wait_until([&c]() { return c.records_matched() >= 1; }, "block 0 committed");
    if (source == "host") {
        h.write(reg::cap_ctrl, 4);
    } else if (source == "pin") {
        h.act([&c]() { c.trigger_pin(true); }, "trigger_in high");
        h.pause(1000000);
        h.act([&c]() { c.trigger_pin(false); }, "trigger_in low");
    }
    h.poll(reg::cap_status, [](uint32_t value) { return (value & 3) == 3; }, "the frozen ring", 400);
    if (second) h.write(reg::cap_ctrl, 4);
    h.poll(reg::cap_done, [](uint32_t value) { return value >= 1; }, "the drained capture", 400);
    h.read(reg::cap_missed, [&c, second](uint32_t value) {
        if (value != (second ? 1u : 0u)) c.fail("CAP_MISSED reads " + std::to_string(value));
    });
    auto descriptor = std::make_shared<std::vector<uint32_t>>();
    h.burst_read(reg::sdram_window + capture_descriptor, 16, [descriptor](const std::vector<uint32_t>& words) {
        *descriptor = words;
    });
    h.act([&c, descriptor, source_bit, source]() { check_capture(c, *descriptor, source, source_bit, post, 0); },
          "capture check");
}

// Host-requested resets of eth_rx, mem and core, each followed at once by
// the next access: the eth_rx reset may drop that request (the host resends),
// the mem reset closes the session (state-lost, and a new open gets a new
// bridge nonce), and a core register in or just after a core reset is
// answered busy until the domain is back. RW registers keep their values.
void bridge_resets(ScenarioContext& c) {
    HostClient& h = *c.host;
    auto host1 = shared(0x7001), bridge1 = shared(0);
    h.open(0x7001, [bridge1](const Response& r) { *bridge1 = r.bridge_nonce; });
    h.write(reg::scratch, 0x5CA7C400);
    h.write(reg::phase_ctrl, 0x1);
    h.write(reg::reset_ctrl, 0x10);
    check_read(c, reg::scratch, 0x5CA7C400, "right after the eth_rx reset");
    h.write(reg::reset_ctrl, 0x08);
    h.raw(raw_request(Opcode::read, reg::scratch, {}, 1, host1, bridge1, 5,
                      expect(c, "request of the session closed by the mem reset", Status::state_lost), "read after the mem reset"));
    h.open(0x7002, [&c, bridge1](const Response& r) {
        if (r.status != Status::ok || r.bridge_nonce == *bridge1)
            c.fail("open after the mem reset gave bridge nonce " + hex(r.bridge_nonce) + " (" + status_name(r.status) + ")");
    });
    check_read(c, reg::scratch, 0x5CA7C400, "SCRATCH after the mem reset");
    h.write(reg::reset_ctrl, 0x04);
    check_read(c, reg::phase_ctrl, 0x1, "PHASE_CTRL right after the core reset");
    check_read(c, reg::scratch, 0x5CA7C400, "SCRATCH at the end");
}

// Review findings F7 and R9 (planned bridge cases 4, 6 and 7): every request
// is sent twice, the copy a few idle bytes behind it, so that the copy
// reaches the lookup stage on every cycle from the lookup to past the
// commit of the first. The request is a host trigger with the capture ring
// idle, which CAP_MISSED counts, so a second execution shows.
void bridge_resend_sweep(ScenarioContext& c) {
    HostClient& h = *c.host;
    auto host = shared(0x7A01), bridge = shared(0);
    h.open(0x7A01, [bridge](const Response& r) { *bridge = r.bridge_nonce; });
    // counted from its value before the sweep (a random start value shows no reset of it)
    auto base = std::make_shared<uint32_t>(0);
    auto pulses = std::make_shared<size_t>(0);
    h.read(reg::cap_missed, [&c, base, pulses](uint32_t value) {
        *base = value;
        *pulses = c.board->trigger_pulses.size();
    });
    unsigned executed = 0;
    for (int gap = 12; gap <= 60; gap += 2) {
        HostOperation operation;
        operation.request.opcode = Opcode::write;
        operation.request.address = reg::cap_ctrl;
        operation.request.length = 1;
        operation.request.payload = {4};
        operation.duplicate_gap = gap;
        operation.label = "host trigger and its copy " + std::to_string(gap) + " bytes later";
        operation.done = expect(c, operation.label, Status::ok);
        h.raw(operation);
        ++executed;
        h.pause(20000000);
        h.read(reg::cap_missed, [&c, base, executed, gap](uint32_t value) {
            if (value != *base + executed)
                c.fail("CAP_MISSED after the copy " + std::to_string(gap) + " bytes behind rose by " +
                       std::to_string(value - *base) + ", expected " + std::to_string(executed));
        });
    }
    h.act([&c, pulses]() {
        if (c.board->trigger_pulses.size() != *pulses) c.fail("trigger_out pulsed with the ring idle");
    }, "no trigger output");
    (void)host;
}

// Review finding F5 (planned bridge case 2): write 0 executes, the device is
// reset (the reset pin stands in for the power cycle, which only hardware
// shows), the late copy of the open opens a session with a new bridge
// nonce, and the host's resend of write 0 with the old nonces gets
// state-lost and is not executed.
void bridge_power_cycle(ScenarioContext& c) {
    HostClient& h = *c.host;
    auto host = shared(0x7B01), first = shared(0);
    h.open(0x7B01, [first](const Response& r) { *first = r.bridge_nonce; });
    h.write(reg::scratch, 0x0000A000);
    h.act([&c]() { c.reset_pin(2000000); }, "reset pin");
    h.pause(30000000);
    h.open(0x7B01, [&c, first](const Response& r) {
        if (r.status != Status::ok || r.bridge_nonce == *first)
            c.fail("the late open after the reset gave bridge nonce " + hex(r.bridge_nonce) + ", the old session's was " +
                   hex(*first));
    });
    h.write(reg::scratch, 0x0000B000);
    h.raw(raw_request(Opcode::write, reg::scratch, {0x0000A000}, 1, host, first, 0,
                      expect(c, "resend of write 0 of the old session", Status::state_lost), "resend of write 0"));
    check_read(c, reg::scratch, 0x0000B000, "after the resend of the old write");
}

// Review finding D6 (planned bridge cases 1 and 18): the reboot response
// leaves before reboot_n falls, 1 ms before it; after the reconfiguration
// (the reset pin stands in for it) the resent reboot gets state-lost and
// reboot_n does not fall again.
void bridge_reboot(ScenarioContext& c) {
    HostClient& h = *c.host;
    auto host = shared(0x7C01), bridge = shared(0);
    auto answered = std::make_shared<uint64_t>(0);
    h.open(0x7C01, [bridge](const Response& r) { *bridge = r.bridge_nonce; });
    h.reboot([&c, answered](const Response& r) {
        *answered = r.time_ps;
        if (r.status != Status::ok) c.fail(std::string("reboot answered ") + status_name(r.status));
    });
    h.wait_until([&c]() { return !c.board->reboots.empty(); }, "reboot_n");
    h.act([&c, answered]() {
        uint64_t pulled = c.board->reboots.front().time_ps;
        if (pulled < *answered + 900000000ull)
            c.fail("reboot_n fell " + std::to_string((pulled - *answered) / 1000000) + " us after the reboot response");
        c.reset_pin(2000000);
    }, "reboot delay, then the reconfiguration");
    h.pause(30000000);
    h.raw(raw_request(Opcode::reboot, 0, {}, 0, host, bridge, 0,
                      expect(c, "resent reboot after the reconfiguration", Status::state_lost), "resent reboot"));
    h.pause(1200000000);
    h.act([&c]() {
        if (c.board->reboots.size() != 1) c.fail("reboot_n fell " + std::to_string(c.board->reboots.size()) + " times");
    }, "one reboot");
}

// Planned bridge case 9: while an erase runs, its resend, the next request,
// an open and a reboot are all answered busy and not executed
void bridge_busy(ScenarioContext& c) {
    HostClient& h = *c.host;
    auto old_image = TestImage::make(old_identity, 0x2000, 1);
    auto golden = TestImage::make(golden_identity, 0x1800, 3);
    load_board_flash(c, old_image, golden);
    auto host = shared(0x7D01), bridge = shared(0);
    h.open(0x7D01, [bridge](const Response& r) { *bridge = r.bridge_nonce; });
    h.flash(3, 0, {}, expect(c, "invalidate", Status::ok));                  // 0
    HostOperation erase;
    erase.request.opcode = Opcode::flash;
    erase.request.flash_command = 4;
    erase.request.address = 0x10000;
    erase.no_wait = true;
    erase.label = "erase of block 1";
    h.raw(erase);                                                             // 1
    h.pause(5000000);
    auto busy = [&c](const std::string& what) {
        return [&c, what](const Response& r) {
            if (r.status != Status::busy) c.fail(what + " during the erase answered " + status_name(r.status) + ", expected busy");
        };
    };
    HostOperation resend = raw_request(Opcode::flash, 0x10000, {}, 0, host, bridge, 1, busy("the resent erase"), "resent erase");
    resend.request.flash_command = 4;
    resend.final_busy = true;
    h.raw(resend);
    HostOperation next = raw_request(Opcode::write, reg::scratch, {0xB5B5}, 1, host, bridge, 2, busy("the next request"),
                                     "next request");
    next.final_busy = true;
    h.raw(next);
    HostOperation reboot = raw_request(Opcode::reboot, 0, {}, 0, host, bridge, 2, busy("a reboot"), "reboot");
    reboot.final_busy = true;
    h.raw(reboot);
    HostOperation open;
    open.request.opcode = Opcode::open;
    open.keep_nonces = true;
    open.fresh_sequence = false;
    open.final_busy = true;
    open.prepare = [](Request& r) { r.host_nonce = 0x7D02; r.bridge_nonce = 0; r.sequence = 0; };
    open.done = busy("an open");
    open.label = "open during the erase";
    h.raw(open);
    h.act([&h]() { h.set_next_sequence(2); }, "sequence 2 next");
    h.poll(reg::flash_status, [](uint32_t value) { return !(value & 1); }, "the end of the erase");
    h.act([&c, &h]() {
        bool erase_answered = false;
        for (const auto& r : h.unexpected())
            if (r.opcode == Opcode::flash && r.sequence == 1 && r.status == Status::ok) erase_answered = true;
        if (!erase_answered) c.fail("the erase was never answered OK");
        if (c.board->flash.operations().size() != 2) c.fail(std::to_string(c.board->flash.operations().size()) +
                                                             " flash operations, expected the invalidate and one erase");
        if (!c.board->reboots.empty()) c.fail("reboot_n fell");
    }, "one erase, no reboot");
    check_read(c, reg::scratch, 0, "SCRATCH, whose busy write was not executed");
}

constexpr uint32_t event_log_ring = 0x400000;
constexpr uint64_t core_cycle_ps = 11111;
constexpr uint64_t mem_cycle_ps = 8000;

// EVLOG_WRITTEN, then the ring from its base in bursts of 256 words up to
// capacity words; the log is cut to the written count
void read_event_log(ScenarioContext& c, unsigned capacity, std::shared_ptr<std::vector<uint32_t>> log) {
    HostClient& h = *c.host;
    auto written = std::make_shared<uint32_t>(0);
    auto ring = std::make_shared<std::vector<uint32_t>>();
    h.read(reg::evlog_written, [written](uint32_t value) { *written = value; });
    for (unsigned at = 0; at < capacity; at += 256)
        h.burst_read(reg::sdram_window + event_log_ring + 4 * at, std::min(256u, capacity - at),
                     [ring](const std::vector<uint32_t>& words) { ring->insert(ring->end(), words.begin(), words.end()); });
    h.act([&c, written, ring, log, capacity]() {
        if (*written > capacity) {
            c.fail("EVLOG_WRITTEN reads " + std::to_string(*written) + ", more than the " + std::to_string(capacity) +
                   " words read back");
            return;
        }
        log->assign(ring->begin(), ring->begin() + *written);
    }, "event log read back");
}

// The interval in which rst_mem was high for the case's own mem reset (the
// first interval is the one from configuration)
bool case_mem_reset(ScenarioContext& c, uint64_t* from, uint64_t* until) {
    auto resets = c.mem_resets();
    if (resets.size() < 2 || resets[1].second == UINT64_MAX) return false;
    *from = resets[1].first;
    *until = resets[1].second;
    return true;
}

// Slip records of the stream: all of them, and the slip events (one symbol
// of one block, which both polarizations may declare in different cycles)
void count_slips(const std::vector<Record>& records, unsigned* slips, unsigned* events) {
    std::vector<std::pair<uint32_t, uint32_t>> seen;
    *slips = 0;
    for (const auto& r : records)
        if (r.tag() == tag_slip) {
            ++*slips;
            std::pair<uint32_t, uint32_t> event{r.words[1], r.words[0] & 0xFFFF};
            if (std::find(seen.begin(), seen.end(), event) == seen.end()) seen.push_back(event);
        }
    *events = static_cast<unsigned>(seen.size());
}

// Live blocks through the chain, the statistics (with statistics compare),
// a slip-triggered capture and the event log, with one domain reset alone
// in mid-traffic ("none" for no reset, then the log is also restarted at
// the end). The case's own reset line resets link_l, link_r, core or mem,
// and the scenario resets eth_rx through RESET_CTRL. At the end the event
// log is read through the bridge and compared with the result stream:
// every record in order and whole, or after a mem reset the newest records
// from the first one that began after it, with those that ended during the
// reset counted in SNAP_RESULTS_DROPPED. The capture, CAP_DONE, CAP_MISSED
// against the slips in the log, and the void counts of the snapshot
// against the void records are checked as well.
void live_traffic(ScenarioContext& c, const std::string& domain) {
    HostClient& h = *c.host;
    constexpr uint32_t post = 200;
    auto expected = std::make_shared<std::vector<Record>>();
    std::string error;
    *expected = split_records(c.expected->words, &error);
    if (!error.empty()) {
        c.fail("expected stream: " + error);
        return;
    }
    // the record that shows the case's reset, for link and core resets
    size_t reset_record = expected->size();
    uint32_t reset_cause = domain == "link_l" ? 9 : domain == "link_r" ? 10 : domain == "core" ? 13 : 0;
    for (size_t i = 0; i < expected->size() && reset_cause; ++i)
        if ((*expected)[i].tag() == tag_void && (((*expected)[i].words[0] >> 20) & 0xF) == reset_cause) {
            reset_record = i;
            break;
        }
    if (reset_cause && reset_record == expected->size()) {
        c.fail("the case's " + domain + " reset voids no block in the model");
        return;
    }

    h.open(0x5EED0007);
    h.write(reg::scratch, 0x11FE0001);
    h.write(reg::cap_post, post);
    h.write(reg::cap_config, 3);
    auto missed_before = std::make_shared<uint32_t>(0);
    auto arm = [&c, &h, missed_before]() {
        h.read(reg::cap_missed, [missed_before](uint32_t value) { *missed_before = value; });
        h.write(reg::cap_ctrl, 1);
        h.poll(reg::cap_status, [](uint32_t value) { return (value & 3) == 1; }, "the armed ring");
    };
    auto after_reset_record = [&c, reset_record]() { return c.records_matched() > reset_record; };

    if (domain == "link_l" || domain == "link_r") {
        // armed once the voided block is through, so that the ring holds only symbols of whole blocks
        h.wait_until(after_reset_record, "the " + domain + " reset's void record");
        arm();
    } else if (domain == "core") {
        // a core reset during the arm drops the capture and leaves the ring idle
        arm();
        h.wait_until(after_reset_record, "the core reset's void record");
        h.read(reg::cap_status, [&c](uint32_t value) {
            if ((value & 3) != (c.plant == "capture_armed" ? 1u : 0u))
                c.fail("CAP_STATUS " + hex(value) + " after a core reset during the arm, expected idle");
        });
        arm();
    } else if (domain == "mem") {
        arm();
        h.wait_until([&c]() {
            uint64_t from, until;
            return case_mem_reset(c, &from, &until);
        }, "the case's mem reset");
        // the first access after the reset still carries the closed session's nonces
        HostOperation late = raw_request(Opcode::read, reg::scratch, {}, 1, nullptr, nullptr, 0,
                                         expect(c, "read of the session closed by the mem reset", Status::state_lost),
                                         "read right after the mem reset");
        auto old_host = std::make_shared<uint32_t>(0), old_bridge = std::make_shared<uint32_t>(0), old_sequence =
            std::make_shared<uint32_t>(0);
        h.act([&h, old_host, old_bridge, old_sequence]() {
            *old_host = h.host_nonce();
            *old_bridge = h.bridge_nonce();
            *old_sequence = h.next_sequence();
        }, "the closed session's nonces");
        late.prepare = [old_host, old_bridge, old_sequence](Request& r) {
            r.host_nonce = *old_host;
            r.bridge_nonce = *old_bridge;
            r.sequence = *old_sequence;
        };
        h.raw(late);
        h.act([&h]() { h.forget_session(); }, "forget the closed session");
        h.open(0x5EED0008);
        h.poll(reg::sdram_status, [](uint32_t value) { return (value & 1) != 0; }, "the SDRAM after the mem reset");
        check_read(c, reg::scratch, 0x11FE0001, "SCRATCH after the mem reset");
    } else if (domain == "eth_rx") {
        arm();
        h.wait_until([&c]() { return c.records_matched() >= 2; }, "two records");
        h.write(reg::reset_ctrl, 0x10);
        check_read(c, reg::scratch, 0x11FE0001, "SCRATCH right after the eth_rx reset");
    } else {
        arm();
    }

    h.wait_until([&c]() { return c.results_done(); }, "every record");
    h.poll(reg::cap_done, [](uint32_t value) { return value >= 1; }, "the drained capture", 1000);
    h.pause(20000000);
    h.read(reg::cap_done, [&c](uint32_t value) {
        if (value != 1) c.fail("CAP_DONE reads " + std::to_string(value) + ", expected one capture");
    });
    auto missed = std::make_shared<uint32_t>(0);
    h.read(reg::cap_missed, [missed](uint32_t value) { *missed = value; });
    auto descriptor = std::make_shared<std::vector<uint32_t>>();
    h.burst_read(reg::sdram_window + capture_descriptor, 16, [descriptor](const std::vector<uint32_t>& words) {
        *descriptor = words;
    });
    auto snapshot = std::make_shared<std::vector<uint32_t>>();
    h.write(reg::counter_ctrl, 1);
    h.burst_read(reg::counter_ctrl, 64, [snapshot](const std::vector<uint32_t>& words) { *snapshot = words; });
    auto log = std::make_shared<std::vector<uint32_t>>();
    read_event_log(c, static_cast<unsigned>(c.expected->words.size()) + 256, log);

    h.act([&c, expected, log, snapshot, descriptor, missed, missed_before, domain, reset_cause]() {
        std::vector<Record> want = *expected;
        if (c.plant == "event_log_word") want[1].words[1] ^= 1;
        std::string error;
        std::vector<Record> got = split_records(*log, &error);
        if (!error.empty()) {
            c.fail("event log: " + error);
            return;
        }
        std::string order = order_errors(got);
        if (!order.empty()) c.fail("event log order:\n" + order);

        // The log is a tail of the stream; whole unless mem was reset
        if (got.size() > want.size()) {
            c.fail("event log holds " + std::to_string(got.size()) + " records, the stream " + std::to_string(want.size()));
            return;
        }
        size_t first = want.size() - got.size();
        for (size_t i = 0; i < got.size(); ++i)
            if (got[i].words != want[first + i].words) {
                c.fail("event log record " + std::to_string(i) + " differs from stream record " + std::to_string(first + i) +
                       ": expected " + want[first + i].summary() + ", got " + got[i].summary() + "\n" +
                       field_diff(want[first + i], got[i]));
                return;
            }
        uint32_t dropped = snapshot->size() == 64 ? (*snapshot)[7] + (c.plant == "dropped_count" ? 1 : 0) : 0xFFFFFFFF;
        if (domain != "mem") {
            if (first != 0) c.fail("event log lacks the first " + std::to_string(first) + " records of the stream");
            if (dropped != 0) c.fail("SNAP_RESULTS_DROPPED reads " + std::to_string(dropped) + ", expected 0");
        } else {
            // ends of each record's first and last word
            std::vector<uint64_t> last = c.record_times();
            uint64_t from = 0, until = 0;
            if (last.size() != want.size() || !case_mem_reset(c, &from, &until)) {
                c.fail("event log after the mem reset: record times or the reset interval missing");
                return;
            }
            constexpr uint64_t margin = 1000000;
            unsigned lower = 0, upper = 0;
            size_t first_after = want.size();
            for (size_t i = 0; i < want.size(); ++i) {
                uint64_t start = last[i] - (want[i].words.size() - 1) * core_cycle_ps;
                if (i >= first && start + margin < until)
                    c.fail("event log holds stream record " + std::to_string(i) + ", which began " +
                           std::to_string((until - start) / 1000) + " ns before the mem reset ended");
                if (i < first && start > until + margin)
                    c.fail("event log lacks stream record " + std::to_string(i) + ", which began " +
                           std::to_string((start - until) / 1000) + " ns after the mem reset ended");
                if (i < first && last[i] >= from + margin) ++lower;
                if (i < first && last[i] + margin >= from) ++upper;
                if (start >= until && first_after == want.size()) first_after = i;
            }
            if (dropped < lower || dropped > upper)
                c.fail("SNAP_RESULTS_DROPPED reads " + std::to_string(dropped) + ", but " + std::to_string(lower) + " to " +
                       std::to_string(upper) + " records missing from the log ended after the mem reset began");
            if (upper == 0) c.fail("no record ended while mem was in reset, so the case does not show the drop");
            std::printf("tb: event log after the mem reset (%.3f to %.3f us): records %zu to %zu of %zu, %u dropped "
                        "(%u to %u ended after it began), %zu lost before it\n",
                        static_cast<double>(from) * 1e-6, static_cast<double>(until) * 1e-6, first, want.size() - 1,
                        want.size(), dropped, lower, upper, first - dropped);
            // The case puts a record's first word in the first cycles after the reset, where the
            // result FIFO is still flushed: it must be whole in the log or counted as dropped
            uint64_t after = first_after < want.size()
                                 ? last[first_after] - (want[first_after].words.size() - 1) * core_cycle_ps - until
                                 : UINT64_MAX;
            if (after != UINT64_MAX)
                std::printf("tb: record %zu began %.0f ns after rst_mem fell and is %s\n", first_after,
                            static_cast<double>(after) * 1e-3, first_after >= first ? "in the log" : "counted as dropped");
            if (after > 8 * core_cycle_ps)
                c.fail("no record began in the first 8 core cycles after the mem reset, so the case misses the access "
                       "right after it");
        }

        // Void records per cause in the snapshot against those of the stream
        unsigned voids[16] = {};
        for (const auto& r : want)
            if (r.tag() == tag_void) ++voids[(r.words[0] >> 20) & 0xF];
        if (c.plant == "void_count") ++voids[reset_cause ? reset_cause : 1];
        for (unsigned cause = 1; cause < 16 && snapshot->size() == 64; ++cause)
            if ((*snapshot)[48 + cause] != voids[cause])
                c.fail("snapshot counts " + std::to_string((*snapshot)[48 + cause]) + " void records of cause " +
                       std::to_string(cause) + ", the stream has " + std::to_string(voids[cause]));

        // The capture came from the first slip, and every later slip declaration was missed
        unsigned slips = 0, events = 0;
        count_slips(want, &slips, &events);
        if (slips == 0) {
            c.fail("the case has no slip to trigger the capture");
            return;
        }
        const std::vector<uint32_t>& d = *descriptor;
        if (d.size() == 16) {
            unsigned polarization = d[4] >> 31;
            const Record* slip = nullptr;
            for (const auto& r : want)
                if (r.tag() == tag_slip && ((r.words[0] >> 23) & 1) == polarization) {
                    slip = &r;
                    break;
                }
            if (!slip || ((d[4] >> 28) & 3) != ((slip->words[0] >> 16) & 3) || (d[4] & 0xFFFF) != (slip->words[0] & 0xFFFF) ||
                !(d[0] & (1u << (20 + polarization))))
                c.fail("capture descriptor words 0 and 4 (" + hex(d[0]) + ", " + hex(d[4]) +
                       ") do not name the first slip of the log, " + (slip ? slip->summary() : std::string("none")));
        }
        uint32_t later = *missed - *missed_before;
        if (later + 1 < events || later + 1 > slips)
            c.fail("CAP_MISSED rose by " + std::to_string(later) + " after the capture, the log has " + std::to_string(slips) +
                   " slips of " + std::to_string(events) + " symbols");
        check_capture(c, d, "slip", 0, post, 0);
    }, "event log, capture and snapshot checks");

    if (domain == "none") {
        h.write(reg::evlog_ctrl, 1);
        h.poll(reg::evlog_written, [](uint32_t value) { return value == 0; }, "EVLOG_WRITTEN cleared by the restart", 10);
    }
}

// Review finding R12: host accesses while playback streams blocks from the
// SDRAM wait at most the specification's 163 mem cycles for each of their
// SDRAM transactions, not for the playback. A register read and write, a
// 256-word burst read of a capture slot and a 256-word upload are timed at
// the pins with the SDRAM idle and again while three blocks play, and a stop
// is timed in the middle of a block, which it cuts with a cause-4 void record.
void playback_latency(ScenarioContext& c) {
    HostClient& h = *c.host;
    constexpr unsigned count = 3;
    if (c.stimuli->size() < count) {
        c.fail("playback latency needs three blocks");
        return;
    }
    h.open(0x5EED0009);
    h.wait_until([&c]() { return c.results_done(); }, "live records");
    for (unsigned slot = 0; slot < count; ++slot) upload_block(c, slot, slot);

    // Each access timed from its request to its answer at the PHY model
    struct Timing {
        std::string what;
        unsigned transactions;
        uint64_t idle = 0, busy = 0;
    };
    auto timings = std::make_shared<std::vector<Timing>>(std::vector<Timing>{
        {"register read", 0}, {"register write", 0}, {"burst read of 256 words", 16}, {"upload of 256 words", 16}});
    std::vector<uint32_t> upload(256);
    for (unsigned i = 0; i < 256; ++i) upload[i] = 0xA5000000u + i;
    auto timed = [&c, &h, timings, upload](bool during) {
        for (size_t n = 0; n < timings->size(); ++n) {
            auto start = std::make_shared<uint64_t>(0);
            auto resends = std::make_shared<unsigned>(0);
            h.act([&c, &h, start, resends]() {
                *start = c.now();
                *resends = h.resends();
            }, "start of a timed access");
            auto stop = [&c, &h, timings, n, during, start, resends]() {
                if (h.resends() != *resends) c.fail((*timings)[n].what + " was resent, so it has no latency");
                (during ? (*timings)[n].busy : (*timings)[n].idle) = c.now() - *start;
            };
            if (n == 0) h.read(reg::scratch, [stop](uint32_t) { stop(); });
            if (n == 1) h.write(reg::scratch, 0x12120000u + during, [stop](const Response&) { stop(); });
            if (n == 2) h.burst_read(reg::sdram_window + 0x1000, 256, [stop](const std::vector<uint32_t>&) { stop(); });
            if (n == 3) h.burst_write(reg::sdram_window + 0x601000, upload, [stop](const Response&) { stop(); });
        }
    };
    timed(false);

    h.write(reg::core_source, 1);
    h.write(reg::play_first, 0);
    h.write(reg::play_count, count);
    h.act([&c]() {
        for (unsigned slot = 0; slot < count; ++slot) c.expect_records(c.expected->blocks[slot].words);
    }, "expect the played records");
    h.write(reg::play_ctrl, 1);
    h.poll(reg::play_status, [](uint32_t value) { return (value & 1) != 0; }, "running playback");
    h.pause(5000000);
    timed(true);
    h.read(reg::play_status, [&c](uint32_t value) {
        if (!(value & 1)) c.fail("playback ended before the timed accesses did, so they did not meet it");
    });
    h.wait_until([&c]() { return c.results_done(); }, "played records");
    h.read(reg::play_blocks, [&c](uint32_t value) {
        if (value != count) c.fail("PLAY_BLOCKS reads " + std::to_string(value) + ", expected " + std::to_string(count));
    });
    h.act([&c, timings]() {
        for (const auto& t : *timings) {
            uint64_t bound = t.idle + std::max(1u, t.transactions) * 163 * mem_cycle_ps;
            std::printf("tb: R12 %s: %.3f us with the SDRAM idle, %.3f us during playback, bound %.3f us\n", t.what.c_str(),
                        static_cast<double>(t.idle) * 1e-6, static_cast<double>(t.busy) * 1e-6,
                        static_cast<double>(bound) * 1e-6);
            if (t.idle == 0 || t.busy == 0) c.fail(t.what + " was not timed");
            else if (t.busy > bound)
                c.fail(t.what + " took " + std::to_string(t.busy / 1000) + " ns during playback, over the bound of " +
                       std::to_string(bound / 1000) + " ns");
        }
    }, "latency bounds");

    // A stop in the middle of the first block: it is answered like any
    // register write and cuts that block with a cause-4 void record
    h.write(reg::play_ctrl, 1);
    h.poll(reg::play_status, [](uint32_t value) { return (value & 1) != 0; }, "running playback");
    h.pause(20000000);
    auto stop_start = std::make_shared<uint64_t>(0);
    h.act([&c, stop_start]() {
        *stop_start = c.now();
        c.expect_records({0xB0000000u | (4u << 20), (*c.stimuli)[0].block});
    }, "expect the cut block's void record");
    h.write(reg::play_ctrl, 2, [&c, stop_start, timings](const Response&) {
        uint64_t took = c.now() - *stop_start;
        uint64_t bound = (*timings)[1].idle + 163 * mem_cycle_ps;
        std::printf("tb: R12 stop: %.3f us during playback, bound %.3f us\n", static_cast<double>(took) * 1e-6,
                    static_cast<double>(bound) * 1e-6);
        if (took > bound) c.fail("the stop took " + std::to_string(took / 1000) + " ns, over the bound");
    });
    h.read(reg::play_status, [&c](uint32_t value) {
        if ((value & 1) || !(value & (1u << 16))) c.fail("PLAY_STATUS " + hex(value) + " after the stop, expected a cut block");
    });
    h.read(reg::play_blocks, [&c](uint32_t value) {
        if (value != 0) c.fail("PLAY_BLOCKS reads " + std::to_string(value) + " after a stop in the first block");
    });
    h.wait_until([&c]() { return c.results_done(); }, "the cut block's void record");
}

// Records of one slot played in loop mode: as many block records as the
// design closes, then at most one cause-4 void record for the block that a
// stop cut. Each record is expected as it begins, so its words are still
// compared with the model's, and the counts are kept for PLAY_BLOCKS.
struct LoopRecords {
    unsigned blocks = 0;
    unsigned cuts = 0;
};

std::shared_ptr<LoopRecords> expect_loop_records(ScenarioContext& c, unsigned block) {
    auto counts = std::make_shared<LoopRecords>();
    const std::vector<uint32_t>& words = c.expected->blocks[block].words;
    if (words.empty() || (words[0] >> 24) != 0xB1 || record_length(words[0]) != words.size()) {
        c.fail("the looped block must give one block record and nothing else");
        return counts;
    }
    uint32_t index = (*c.stimuli)[block].block;
    c.record_begins = [&c, counts, words, index](uint32_t first) {
        if (counts->cuts > 0) return;  // nothing may follow the cut, so the checker finds it extra
        if ((first >> 24) == 0xB1) {
            c.expect_records(words);
            ++counts->blocks;
        } else if ((first >> 24) == 0xB0) {
            c.expect_records({0xB0000000u | (4u << 20), index});
            ++counts->cuts;
        }
    };
    return counts;
}

// PLAY_BLOCKS and PLAY_STATUS bit 16 once the records of a stopped loop are
// in: the blocks closed with an end word, and whether a block was cut
void check_stopped_loop(ScenarioContext& c, std::shared_ptr<LoopRecords> counts, const std::string& when,
                        std::shared_ptr<uint32_t> blocks_read = nullptr) {
    HostClient& h = *c.host;
    auto status = shared(0);
    h.poll(reg::play_status, [](uint32_t value) { return (value & 1) == 0; }, "playback stopped " + when);
    h.read(reg::play_status, [status](uint32_t value) { *status = value; });
    h.wait_until([&c, counts, status]() { return c.results_done() && counts->cuts == ((*status >> 16) & 1); },
                 "the records of the stopped loop " + when);
    // A block's record leaves the chain about 18 us after its end word
    h.pause(40000000);
    h.wait_until([&c]() { return c.results_done(); }, "no record in flight " + when);
    h.read(reg::play_blocks, [&c, counts, status, when, blocks_read](uint32_t value) {
        if (blocks_read) *blocks_read = value;
        uint32_t expected = counts->blocks + (c.plant == "play_blocks" ? 1 : 0);
        if (value != expected)
            c.fail("PLAY_BLOCKS reads " + std::to_string(value) + " " + when + ", but the stream holds " +
                   std::to_string(counts->blocks) + " block records and " +
                   (counts->cuts ? "a cut block's void record" : "no void record") + " (PLAY_STATUS " + hex(*status) + ")");
    });
}

// SDRAM_DATA reads while a looped block plays back from the SDRAM, whose
// reads keep the host port waiting: each must be answered with the word a
// burst stored there, never OK with another value
void sdram_data_during_playback(ScenarioContext& c) {
    HostClient& h = *c.host;
    constexpr uint32_t address = 0x601000;
    h.open(0x5EED000A);
    h.poll(reg::sdram_status, [](uint32_t value) { return (value & 1) != 0; }, "the SDRAM initialized");
    upload_block(c, 0, 0);
    std::vector<uint32_t> stored(16);
    for (unsigned i = 0; i < 16; ++i) stored[i] = 0x5D000000u + 0x010203u * (i + 1);
    h.burst_write(reg::sdram_window + address, stored);

    auto counts = expect_loop_records(c, 0);
    h.write(reg::core_source, 1);
    h.write(reg::play_first, 0);
    h.write(reg::play_count, 1);
    h.write(reg::play_mode, 1);
    h.write(reg::play_ctrl, 1);
    h.pause(20000000);
    h.write(reg::sdram_address, address);
    for (unsigned i = 0; i < 16; ++i) {
        uint32_t expected = stored[i];
        h.read(reg::sdram_data, [&c, i, expected](uint32_t value) {
            if (value != expected)
                c.fail("SDRAM_DATA read " + std::to_string(i) + " during playback answered OK with " + hex(value) +
                       ", the word at " + hex(address + 4 * i) + " is " + hex(expected));
        });
    }
    h.read(reg::play_status, [&c](uint32_t value) {
        if (!(value & 1)) c.fail("playback had stopped before the SDRAM_DATA reads ended, so they did not meet it");
    });
    h.write(reg::play_ctrl, 2);
    check_stopped_loop(c, counts, "after the stop");
}

// Stops swept across the end of a looped 4,096-symbol block in slot 7, sent
// from 2 us after the reader's first grant for the block's last 1,024 bytes,
// 0.25 us apart, so that they take effect in the last reads, in the wait for
// the end word, between blocks and in the next block. A block that a stop cuts, with its void record
// instead of its end word, must not count in PLAY_BLOCKS. The reader's state
// is read through the scope only to time the stops and to show that some
// took effect while it waited to write the end word.
void playback_stop_sweep(ScenarioContext& c) {
    HostClient& h = *c.host;
    constexpr unsigned slot = 7, stops = 16;
    constexpr uint8_t data_state = 5, close_state = 6;
    const auto* state = static_cast<const uint8_t*>(c.statistics->variable(".memory.reader", "state"));
    const auto* issued = static_cast<const uint32_t*>(c.statistics->variable(".memory.reader", "issued"));
    const auto* stop_pending = static_cast<const uint8_t*>(c.statistics->variable(".memory.reader", "stop_pending"));
    if (!state || !issued || !stop_pending) {
        c.fail("the playback reader's state, issued and stop_pending are not in the scope table");
        return;
    }
    uint32_t last_read = static_cast<uint32_t>((*c.stimuli)[0].x.size()) - 256;

    h.open(0x5EED000B);
    h.poll(reg::sdram_status, [](uint32_t value) { return (value & 1) != 0; }, "the SDRAM initialized");
    upload_block(c, 0, slot);
    auto counts = expect_loop_records(c, 0);
    h.write(reg::core_source, 1);
    h.write(reg::play_first, slot);
    h.write(reg::play_count, 1);
    h.write(reg::play_mode, 1);

    auto in_close = std::make_shared<unsigned>(0);
    for (unsigned stop = 0; stop < stops; ++stop) {
        uint64_t offset = 2000000 + 250000ull * stop;
        auto reference = std::make_shared<uint64_t>(0);
        auto landed = std::make_shared<int>(-1);
        auto landed_at = std::make_shared<uint64_t>(0);
        auto blocks = shared(0);
        h.act([counts]() { *counts = LoopRecords{}; }, "new count");
        h.write(reg::play_ctrl, 1);
        h.wait_until([&c, state, issued, last_read, reference]() {
            if (*state != data_state || *issued <= last_read) return false;
            *reference = c.now();
            return true;
        }, "the read of the last 1,024 bytes");
        h.pause(offset);
        h.act([&c, &h, state, stop_pending, landed, landed_at]() {
            h.watch([&c, state, stop_pending, landed, landed_at]() {
                if (*stop_pending) {
                    *landed = *state;
                    *landed_at = c.now();
                }
                return *landed < 0 || *stop_pending;
            });
        }, "watch the stop");
        h.write(reg::play_ctrl, 2);
        std::string when = "after stop " + std::to_string(stop);
        check_stopped_loop(c, counts, when, blocks);
        h.act([stop, offset, reference, landed, landed_at, counts, blocks, in_close]() {
            if (*landed == close_state) ++*in_close;
            std::printf("tb: stop %2u sent %.2f us after the last read, taken in reader state %d %.3f us after it: "
                        "%u block records, %u cut, PLAY_BLOCKS %u\n",
                        stop, static_cast<double>(offset) * 1e-6, *landed,
                        static_cast<double>(*landed_at - *reference) * 1e-6, counts->blocks, counts->cuts, *blocks);
        }, "stop summary");
    }
    h.act([&c, in_close]() {
        if (*in_close == 0) c.fail("no stop of the sweep took effect while the reader waited to write the end word");
    }, "sweep coverage");
}

// Registers read after configuration before any write, and again after a
// reset_n pulse: each must read 0, its reset value in the interface
void reset_values(ScenarioContext& c, const std::vector<uint32_t>& addresses) {
    HostClient& h = *c.host;
    auto check_all = [&c, &h, addresses](const std::string& when) {
        auto wrong = std::make_shared<std::string>();
        for (size_t n = 0; n < addresses.size(); ++n) {
            uint32_t expected = c.plant == "reset_value" && n == 0 ? 1u : 0u;
            h.read(addresses[n], [wrong, address = addresses[n], expected](uint32_t value) {
                if (value != expected) *wrong += ", " + hex(address) + " reads " + hex(value) + " (reset value " + hex(expected) + ")";
            });
        }
        h.act([&c, wrong, when]() {
            if (!wrong->empty()) c.fail("reset values " + when + ":" + wrong->substr(1));
        }, "reset values " + when);
    };
    h.open(0x5EED000C);
    check_all("after configuration");
    h.act([&c]() { c.reset_pin(2000000); }, "reset pin");
    h.pause(30000000);
    h.open(0x5EED000D);
    check_all("after a reset_n pulse");
}

}  // namespace

bool build_scenario(const std::vector<std::string>& words, ScenarioContext& c, std::string* error) {
    if (words.empty()) {
        *error = "host needs a scenario name";
        return false;
    }
    const std::string& name = words[0];
    // the device leaves reset about 7 us after the reset pin; a request before that is lost
    c.host->pause(20000000);
    if (name == "flash_update" && words.size() == 1) {
        flash_update(c, -1);
        return true;
    }
    if (name == "flash_update" && words.size() == 3 && words[1] == "cut") {
        flash_update(c, std::stoi(words[2]));
        return true;
    }
    if (name == "flash_refusals" && words.size() == 1) {
        flash_refusals(c);
        return true;
    }
    if (name == "playback" && words.size() == 3) {
        playback(c, static_cast<unsigned>(std::stoul(words[1])), static_cast<unsigned>(std::stoul(words[2])));
        return true;
    }
    if (name == "capture" && (words.size() == 2 || (words.size() == 3 && words[2] == "second")) &&
        (words[1] == "host" || words[1] == "pin" || words[1] == "slip")) {
        capture(c, words[1], words.size() == 3);
        return true;
    }
    if (name == "bridge_resend_sweep" && words.size() == 1) {
        bridge_resend_sweep(c);
        return true;
    }
    if (name == "bridge_power_cycle" && words.size() == 1) {
        bridge_power_cycle(c);
        return true;
    }
    if (name == "bridge_reboot" && words.size() == 1) {
        bridge_reboot(c);
        return true;
    }
    if (name == "bridge_busy" && words.size() == 1) {
        bridge_busy(c);
        return true;
    }
    if (name == "bridge_resets" && words.size() == 1) {
        bridge_resets(c);
        return true;
    }
    if (name == "statistics_readout" && words.size() == 1) {
        statistics_readout(c);
        return true;
    }
    if (name == "event_log" && words.size() == 1) {
        live_traffic(c, "none");
        return true;
    }
    if (name == "live_reset" && words.size() == 2 &&
        (words[1] == "link_l" || words[1] == "link_r" || words[1] == "core" || words[1] == "mem" || words[1] == "eth_rx")) {
        live_traffic(c, words[1]);
        return true;
    }
    if (name == "sdram_data_during_playback" && words.size() == 1) {
        sdram_data_during_playback(c);
        return true;
    }
    if (name == "playback_stop_sweep" && words.size() == 1) {
        playback_stop_sweep(c);
        return true;
    }
    if (name == "reset_values" && words.size() >= 2) {
        std::vector<uint32_t> addresses;
        for (size_t n = 1; n < words.size(); ++n) addresses.push_back(static_cast<uint32_t>(std::stoul(words[n], nullptr, 0)));
        reset_values(c, addresses);
        return true;
    }
    if (name == "playback_latency" && words.size() == 1) {
        playback_latency(c);
        return true;
    }
    if (name == "bridge_protocol" && words.size() == 1) {
        bridge_protocol(c);
        return true;
    }
    *error = "unknown host scenario '" + name + "'";
    return false;
}

std::vector<uint32_t> page_words(const std::vector<uint8_t>& image, uint32_t page) {
    std::vector<uint32_t> words(64, 0xFFFFFFFF);
    for (unsigned w = 0; w < 64; ++w) {
        uint32_t word = 0;
        for (unsigned b = 0; b < 4; ++b) {
            size_t at = page * 256 + 4 * w + b;
            word = word << 8 | (at < image.size() ? image[at] : 0xFF);
        }
        words[w] = word;
    }
    return words;
}

}  // namespace tb
