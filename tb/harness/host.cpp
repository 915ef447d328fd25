#include "host.hpp"

#include <algorithm>
#include <cstdio>
#include <memory>
#include <sstream>

namespace tb {

namespace {

constexpr uint16_t magic = 0x5341;
constexpr uint8_t version = 1;
constexpr size_t request_header = 24;
constexpr size_t response_header = 20;

void put16(std::vector<uint8_t>& out, uint32_t value) {
    out.push_back(static_cast<uint8_t>(value >> 8));
    out.push_back(static_cast<uint8_t>(value));
}

void put32(std::vector<uint8_t>& out, uint32_t value) {
    put16(out, value >> 16);
    put16(out, value & 0xFFFF);
}

uint32_t get16(const std::vector<uint8_t>& in, size_t at) { return uint32_t(in[at]) << 8 | in[at + 1]; }
uint32_t get32(const std::vector<uint8_t>& in, size_t at) { return get16(in, at) << 16 | get16(in, at + 2); }

uint16_t ones_complement(const uint8_t* data, size_t length, uint32_t sum = 0) {
    for (size_t i = 0; i + 1 < length; i += 2) sum += uint32_t(data[i]) << 8 | data[i + 1];
    if (length & 1) sum += uint32_t(data[length - 1]) << 8;
    while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
    return static_cast<uint16_t>(sum);
}

std::string microseconds(uint64_t time_ps) {
    char text[32];
    std::snprintf(text, sizeof text, "%.3f us", static_cast<double>(time_ps) * 1e-6);
    return text;
}

}  // namespace

const char* status_name(Status status) {
    switch (status) {
        case Status::ok: return "OK";
        case Status::busy: return "busy";
        case Status::state_lost: return "state-lost";
        case Status::out_of_order: return "out-of-order";
        case Status::stale: return "stale";
        case Status::bad_request: return "bad request";
        case Status::refused_address: return "refused (address)";
        case Status::refused_order: return "refused (update order)";
        case Status::verify_failed: return "verify failed";
        case Status::flash_timeout: return "flash timeout";
        case Status::none: return "no response";
    }
    return "unknown status";
}

std::vector<uint8_t> request_bytes(const Request& request) {
    std::vector<uint8_t> out;
    put16(out, magic);
    out.push_back(version);
    out.push_back(static_cast<uint8_t>(request.opcode));
    put32(out, request.host_nonce);
    put32(out, request.bridge_nonce);
    put32(out, request.sequence);
    put32(out, request.address);
    put16(out, request.length);
    out.push_back(request.flash_command);
    out.push_back(0);
    for (uint32_t word : request.payload) put32(out, word);
    return out;
}

std::vector<uint8_t> request_frame(const HostAddresses& a, const Request& request, bool udp_checksum) {
    std::vector<uint8_t> payload = request.raw.empty() ? request_bytes(request) : request.raw;
    std::vector<uint8_t> frame(a.device_mac.begin(), a.device_mac.end());
    frame.insert(frame.end(), a.host_mac.begin(), a.host_mac.end());
    put16(frame, 0x0800);

    // IPv4 header, no options, not fragmented
    size_t ip = frame.size();
    put16(frame, 0x4500);
    put16(frame, static_cast<uint32_t>(20 + 8 + payload.size()));
    put16(frame, request.sequence & 0xFFFF);
    put16(frame, 0x4000);
    put16(frame, 0x4011);
    put16(frame, 0);
    put32(frame, a.host_ip);
    put32(frame, a.device_ip);
    uint16_t header_sum = static_cast<uint16_t>(~ones_complement(&frame[ip], 20));
    frame[ip + 10] = static_cast<uint8_t>(header_sum >> 8);
    frame[ip + 11] = static_cast<uint8_t>(header_sum);

    // UDP with its checksum over the pseudo-header
    size_t udp = frame.size();
    put16(frame, a.host_port);
    put16(frame, a.device_port);
    put16(frame, static_cast<uint32_t>(8 + payload.size()));
    put16(frame, 0);
    frame.insert(frame.end(), payload.begin(), payload.end());
    if (udp_checksum) {
        uint32_t pseudo = (a.host_ip >> 16) + (a.host_ip & 0xFFFF) + (a.device_ip >> 16) + (a.device_ip & 0xFFFF) + 17 +
                          static_cast<uint32_t>(8 + payload.size());
        uint16_t sum = static_cast<uint16_t>(~ones_complement(&frame[udp], frame.size() - udp, pseudo));
        if (sum == 0) sum = 0xFFFF;
        frame[udp + 6] = static_cast<uint8_t>(sum >> 8);
        frame[udp + 7] = static_cast<uint8_t>(sum);
    }
    while (frame.size() < 60) frame.push_back(0);
    return frame;
}

bool parse_response(const HostAddresses& a, const std::vector<uint8_t>& f, Response* response, std::string* error) {
    auto bad = [&](const std::string& text) {
        *error = text;
        return false;
    };
    if (f.size() < 14 + 20 + 8 + response_header) return bad("frame of " + std::to_string(f.size()) + " bytes is too short");
    for (unsigned i = 0; i < 6; ++i) {
        if (f[i] != a.host_mac[i]) return bad("destination MAC is not the host's");
        if (f[6 + i] != a.device_mac[i]) return bad("source MAC is not the device's");
    }
    if (get16(f, 12) != 0x0800) return bad("EtherType is not IPv4");
    const size_t ip = 14;
    if (f[ip] != 0x45) return bad("IPv4 version or header length wrong");
    if (ones_complement(&f[ip], 20) != 0xFFFF) return bad("IPv4 header checksum wrong");
    if (f[ip + 9] != 17) return bad("IPv4 protocol is not UDP");
    if (get32(f, ip + 12) != a.device_ip || get32(f, ip + 16) != a.host_ip) return bad("IPv4 addresses wrong");
    size_t total = get16(f, ip + 2);
    if (total < 28 || ip + total > f.size()) return bad("IPv4 total length " + std::to_string(total) + " wrong");
    const size_t udp = ip + 20;
    if (get16(f, udp) != a.device_port || get16(f, udp + 2) != a.host_port) return bad("UDP ports wrong");
    size_t udp_length = get16(f, udp + 4);
    if (udp_length != total - 20) return bad("UDP length disagrees with IPv4");
    if (get16(f, udp + 6) != 0) return bad("UDP checksum is not zero as specified for responses");
    const size_t r = udp + 8;
    size_t body = udp_length - 8;
    if (body < response_header) return bad("bridge response shorter than its header");
    if (get16(f, r) != magic || f[r + 2] != version) return bad("bridge response magic or version wrong");
    response->opcode = static_cast<Opcode>(f[r + 3]);
    response->host_nonce = get32(f, r + 4);
    response->bridge_nonce = get32(f, r + 8);
    response->sequence = get32(f, r + 12);
    response->status = static_cast<Status>(f[r + 16]);
    if (f[r + 17] != 0) return bad("reserved response byte is not zero");
    size_t words = get16(f, r + 18);
    if (body != response_header + 4 * words) return bad("response length field disagrees with the datagram");
    if (words != 0 && response->status != Status::ok) return bad("payload with a status other than OK");
    response->payload.clear();
    for (size_t i = 0; i < words; ++i) response->payload.push_back(get32(f, r + response_header + 4 * i));
    return true;
}

HostClient::HostClient(RgmiiPhy& phy, const HostAddresses& addresses) : phy_(phy), addresses_(addresses) {}

void HostClient::raw(const HostOperation& operation) { queue_.push_back(operation); }

void HostClient::open(uint32_t host_nonce, std::function<void(const Response&)> done) {
    queue_.push_back(open_operation(host_nonce, std::move(done)));
}

HostOperation HostClient::open_operation(uint32_t host_nonce, std::function<void(const Response&)> done) {
    HostOperation operation;
    operation.request.opcode = Opcode::open;
    operation.request.host_nonce = host_nonce;
    operation.fresh_sequence = false;
    operation.keep_nonces = true;
    operation.label = "open session";
    operation.done = [this, done](const Response& response) {
        if (response.status == Status::ok) {
            session_open_ = true;
            host_nonce_ = response.host_nonce;
            bridge_nonce_ = response.bridge_nonce;
            next_sequence_ = 0;
        } else if (!done) {
            fail(std::string("open session answered ") + status_name(response.status));
        }
        if (done) done(response);
    };
    return operation;
}

void HostClient::read(uint32_t address, std::function<void(uint32_t)> done) {
    HostOperation operation;
    operation.request.opcode = Opcode::read;
    operation.request.address = address;
    operation.request.length = 1;
    char label[48];
    std::snprintf(label, sizeof label, "read 0x%08x", address);
    operation.label = label;
    operation.done = [this, done, address](const Response& response) {
        if (response.status != Status::ok || response.payload.size() != 1) {
            char text[120];
            std::snprintf(text, sizeof text, "read of 0x%08x answered %s with %zu words", address, status_name(response.status),
                          response.payload.size());
            fail(text);
            return;
        }
        if (done) done(response.payload[0]);
    };
    queue_.push_back(operation);
}

void HostClient::write(uint32_t address, uint32_t data, std::function<void(const Response&)> done) {
    HostOperation operation;
    operation.request.opcode = Opcode::write;
    operation.request.address = address;
    operation.request.length = 1;
    operation.request.payload = {data};
    char label[64];
    std::snprintf(label, sizeof label, "write 0x%08x to 0x%08x", data, address);
    operation.label = label;
    operation.done = [this, done, address](const Response& response) {
        if (done) {
            done(response);
            return;
        }
        if (response.status != Status::ok) {
            char text[100];
            std::snprintf(text, sizeof text, "write of 0x%08x answered %s", address, status_name(response.status));
            fail(text);
        }
    };
    queue_.push_back(operation);
}

void HostClient::burst_read(uint32_t address, unsigned words, std::function<void(const std::vector<uint32_t>&)> done) {
    HostOperation operation;
    operation.request.opcode = Opcode::burst_read;
    operation.request.address = address;
    operation.request.length = static_cast<uint16_t>(words);
    char label[64];
    std::snprintf(label, sizeof label, "burst read of %u words at 0x%08x", words, address);
    operation.label = label;
    operation.done = [this, done, address, words](const Response& response) {
        if (response.status != Status::ok || response.payload.size() != words) {
            char text[140];
            std::snprintf(text, sizeof text, "burst read of %u words at 0x%08x answered %s with %zu words", words, address,
                          status_name(response.status), response.payload.size());
            fail(text);
            return;
        }
        if (done) done(response.payload);
    };
    queue_.push_back(operation);
}

void HostClient::burst_write(uint32_t address, const std::vector<uint32_t>& words, std::function<void(const Response&)> done) {
    HostOperation operation;
    operation.request.opcode = Opcode::burst_write;
    operation.request.address = address;
    operation.request.length = static_cast<uint16_t>(words.size());
    operation.request.payload = words;
    char label[64];
    std::snprintf(label, sizeof label, "burst write of %zu words at 0x%08x", words.size(), address);
    operation.label = label;
    operation.done = [this, done, address](const Response& response) {
        if (done) {
            done(response);
            return;
        }
        if (response.status != Status::ok) {
            char text[100];
            std::snprintf(text, sizeof text, "burst write at 0x%08x answered %s", address, status_name(response.status));
            fail(text);
        }
    };
    queue_.push_back(operation);
}

void HostClient::flash(uint8_t command, uint32_t address, const std::vector<uint32_t>& payload,
                       std::function<void(const Response&)> done) {
    HostOperation operation;
    operation.request.opcode = Opcode::flash;
    operation.request.address = address;
    operation.request.flash_command = command;
    // read ID and read page give the words they ask for as their length
    operation.request.length = command == 1 ? 1 : command == 2 ? 64 : static_cast<uint16_t>(payload.size());
    operation.request.payload = payload;
    char label[64];
    std::snprintf(label, sizeof label, "flash command %u at 0x%06x", command, address);
    operation.label = label;
    operation.done = std::move(done);
    queue_.push_back(operation);
}

void HostClient::reboot(std::function<void(const Response&)> done) {
    HostOperation operation;
    operation.request.opcode = Opcode::reboot;
    operation.label = "reboot";
    operation.done = std::move(done);
    queue_.push_back(operation);
}

void HostClient::poll(uint32_t address, std::function<bool(uint32_t)> ready, const std::string& label, unsigned tries) {
    HostOperation operation;
    operation.request.opcode = Opcode::read;
    operation.request.address = address;
    operation.request.length = 1;
    operation.label = "poll of " + label;
    operation.done = [this, address, ready, label, tries](const Response& response) {
        if (response.status != Status::ok || response.payload.size() != 1) {
            fail("poll of " + label + " answered " + status_name(response.status));
            return;
        }
        if (ready(response.payload[0])) return;
        if (tries <= 1) {
            char text[120];
            std::snprintf(text, sizeof text, "%s never came (0x%08x reads 0x%08x)", label.c_str(), address, response.payload[0]);
            fail(text);
            return;
        }
        // ask again first, ahead of the rest of the script
        HostOperation wait;
        wait.wait_ps = 2000000;
        wait.label = "pause in poll of " + label;
        std::deque<HostOperation> rest;
        rest.swap(queue_);
        poll(address, ready, label, tries - 1);
        queue_.push_front(wait);
        for (auto& operation : rest) queue_.push_back(std::move(operation));
    };
    queue_.push_back(operation);
}

void HostClient::ahead(const std::function<void()>& script) {
    std::deque<HostOperation> rest;
    rest.swap(queue_);
    script();
    for (auto& operation : rest) queue_.push_back(std::move(operation));
}

void HostClient::pause(uint64_t duration_ps) {
    HostOperation operation;
    operation.wait_ps = duration_ps;
    operation.label = "pause";
    queue_.push_back(operation);
}

void HostClient::wait_until(std::function<bool()> condition, const std::string& label) {
    HostOperation operation;
    operation.until = std::move(condition);
    operation.label = label;
    queue_.push_back(operation);
}

void HostClient::act(std::function<void()> action, const std::string& label) {
    HostOperation operation;
    operation.action = std::move(action);
    operation.label = label;
    queue_.push_back(operation);
}

void HostClient::send(uint64_t now_ps) {
    RgmiiSend first;
    if (current_.gap_bytes >= 0) first.gap_bytes = static_cast<unsigned>(current_.gap_bytes);
    phy_.send(request_frame(addresses_, current_.request), first);
    if (current_.duplicate_gap >= 0) {
        RgmiiSend copy;
        copy.gap_bytes = static_cast<unsigned>(current_.duplicate_gap);
        phy_.send(request_frame(addresses_, current_.request), copy);
    }
    sent_at_ = now_ps;
    ++requests_sent_;
    if (verbose)
        std::printf("host: %s %s sequence %u\n", microseconds(now_ps).c_str(), current_.label.c_str(), current_.request.sequence);
}

void HostClient::finish(const Response& response, uint64_t now_ps) {
    active_ = false;
    if (verbose)
        std::printf("host: %s %s answered %s\n", microseconds(now_ps).c_str(), current_.label.c_str(), status_name(response.status));
    if (current_.done) current_.done(response);
}

void HostClient::step(uint64_t now_ps) {
    watchers_.erase(std::remove_if(watchers_.begin(), watchers_.end(), [](std::function<bool()>& w) { return !w(); }),
                    watchers_.end());

    // Responses
    while (!phy_.received().empty()) {
        RgmiiFrame frame = std::move(phy_.received().front());
        phy_.received().pop_front();
        Response response;
        std::string error;
        if (!parse_response(addresses_, frame.bytes, &response, &error)) {
            fail("frame at " + microseconds(frame.start_ps) + ": " + error);
            continue;
        }
        response.time_ps = now_ps;
        ++responses_;
        const Request& request = current_.request;
        bool matches = active_ && response.opcode == request.opcode && response.host_nonce == request.host_nonce &&
                       response.sequence == request.sequence &&
                       (request.opcode == Opcode::open || response.bridge_nonce == request.bridge_nonce);
        if (!matches) {
            unexpected_.push_back(response);
            continue;
        }
        if (current_.expect_no_response) {
            fail(current_.label + " was answered " + status_name(response.status) + ", expected no response");
            active_ = false;
            continue;
        }
        if (response.status == Status::busy) ++busy_total_;
        if (response.status == Status::busy && !current_.final_busy) {
            if (++busy_answers_ > current_.resend_on_busy) {
                fail(current_.label + " answered busy " + std::to_string(busy_answers_) + " times");
                active_ = false;
                continue;
            }
            // resend after a short wait, as the host would after its time-out
            // unsigned wrap-around: sent_at_ plus the time-out is the time of the resend
            sent_at_ = now_ps + busy_retry_ps - (current_.timeout_ps ? current_.timeout_ps : timeout_ps);
            retry_after_busy_ = true;
            continue;
        }
        if (response.status == Status::stale && !current_.final_stale) continue;  // answers a late copy
        finish(response, now_ps);
    }

    // Time-out of the request in flight
    uint64_t timeout = current_.timeout_ps ? current_.timeout_ps : timeout_ps;
    unsigned resends_allowed = current_.max_resends ? current_.max_resends : max_resends;
    if (active_ && now_ps >= sent_at_ + timeout) {
        if (current_.expect_no_response) {
            Response silent;
            silent.status = Status::none;
            finish(silent, now_ps);
        } else if (retry_after_busy_) {
            retry_after_busy_ = false;
            send(now_ps);
        } else if (resends_of_current_ >= resends_allowed) {
            fail(current_.label + ": no response after " + std::to_string(resends_allowed) + " resends");
            queue_.clear();
            active_ = false;
        } else {
            ++resends_;
            ++resends_of_current_;
            send(now_ps);
        }
    }

    // Next operation
    while (!active_ && !queue_.empty() && now_ps >= pause_until_) {
        HostOperation& next = queue_.front();
        if (next.until) {
            if (!next.until()) return;
            queue_.pop_front();
            continue;
        }
        if (next.action) {
            auto action = next.action;
            queue_.pop_front();
            action();
            continue;
        }
        if (next.wait_ps) {
            pause_until_ = now_ps + next.wait_ps;
            queue_.pop_front();
            continue;
        }
        if (next.request.opcode != Opcode::open && next.fresh_sequence && session_open_ && next_sequence_ > sequence_last) {
            // a new session first, and the request takes its number 0
            ++sessions_renewed_;
            uint32_t renewed = host_nonce_ * 2654435761u + 0x9E37u;
            ahead([this, renewed]() { open(renewed); });
            continue;
        }
        current_ = std::move(next);
        queue_.pop_front();
        if (!current_.keep_nonces) {
            current_.request.host_nonce = host_nonce_;
            current_.request.bridge_nonce = bridge_nonce_;
        }
        if (current_.request.opcode != Opcode::open && current_.fresh_sequence) current_.request.sequence = static_cast<uint32_t>(next_sequence_++);
        if (current_.prepare) current_.prepare(current_.request);
        busy_answers_ = 0;
        resends_of_current_ = 0;
        retry_after_busy_ = false;
        active_ = true;
        send(now_ps);
        if (current_.no_wait) {
            active_ = false;
            if (current_.done) current_.done(Response{});
        }
    }
}

uint64_t HostClient::next_time(uint64_t now_ps) const {
    if (active_) return sent_at_ + (current_.timeout_ps ? current_.timeout_ps : timeout_ps);
    return pause_until_ > now_ps ? pause_until_ : UINT64_MAX;
}

namespace {

constexpr uint32_t phase_ctrl_address = 0x1000;
constexpr uint32_t counter_ctrl_address = 0x1100;
constexpr uint32_t evlog_written_address = 0x020C;
constexpr uint32_t event_log_base = 0x10400000;
constexpr unsigned snapshot_words = 64;

}  // namespace

void CaseAccess::open_session() {
    host_.open(0xACCE5500u + sessions_++);
}

void CaseAccess::write_mode(std::function<bool()> ready, uint32_t phase_ctrl, std::function<void(uint64_t)> done) {
    host_.wait_until(std::move(ready), "device out of reset");
    // A frame that comes before the receive FIFO is ready after the resets is
    // not stored, so the first open is resent every 2 us until it is answered
    HostOperation open = host_.open_operation(0xACCE5500u + sessions_++);
    open.timeout_ps = 2000000;
    open.max_resends = 20;
    open.label = "open session after the resets";
    host_.raw(open);
    host_.write(phase_ctrl_address, phase_ctrl, [this, done](const Response& response) {
        if (response.status != Status::ok) {
            host_.fail(std::string("PHASE_CTRL write answered ") + status_name(response.status));
            return;
        }
        if (done) done(response.time_ps);
    });
}

void CaseAccess::read_counters(std::function<void()> taken, std::function<void(const std::vector<uint32_t>&)> done) {
    open_session();
    host_.write(counter_ctrl_address, 1, [this, taken](const Response& response) {
        if (response.status != Status::ok) {
            host_.fail(std::string("counter snapshot (COUNTER_CTRL bit 0) answered ") + status_name(response.status));
            return;
        }
        if (taken) taken();
    });
    host_.burst_read(counter_ctrl_address, snapshot_words, std::move(done));
}

void CaseAccess::read_event_log(std::function<void(const std::vector<uint32_t>&)> done) {
    auto log = std::make_shared<std::vector<uint32_t>>();
    host_.read(evlog_written_address, [this, log, done](uint32_t written) {
        if (written > 0x80000) {
            host_.fail("EVLOG_WRITTEN reads " + std::to_string(written) + ", more than the ring holds");
            return;
        }
        host_.ahead([this, log, done, written]() {
            for (uint32_t at = 0; at < written; at += 256) {
                unsigned words = std::min<uint32_t>(256, written - at);
                host_.burst_read(event_log_base + 4 * at, words, [log](const std::vector<uint32_t>& part) {
                    log->insert(log->end(), part.begin(), part.end());
                });
            }
            host_.act([log, done]() { done(*log); }, "event log read");
        });
    });
}

std::vector<uint64_t> snapshot_counters(const std::vector<uint32_t>& w) {
    std::vector<uint64_t> counters(20, 0);
    if (w.size() < snapshot_words) return counters;
    auto wide = [&w](unsigned at) { return uint64_t(w[at + 1] & 0xFFFF) << 32 | w[at]; };
    for (unsigned polarization = 0; polarization < 2; ++polarization)
        for (unsigned t = 0; t < 4; ++t) {
            unsigned at = 16 + 16 * polarization + 4 * t;
            counters[8 * polarization + 2 * t] = wide(at);
            counters[8 * polarization + 2 * t + 1] = wide(at + 2);
        }
    counters[16] = w[1];
    counters[17] = w[3];
    counters[18] = w[5];
    counters[19] = w[6];
    return counters;
}

std::string compare_snapshot_rest(const std::vector<uint32_t>& w, const std::vector<Record>& records, size_t matched,
                                  bool drops_allowed) {
    if (w.size() < snapshot_words) return "counter snapshot of " + std::to_string(w.size()) + " words\n";
    uint32_t last_index = 0xFFFFFFFF;
    std::vector<uint32_t> causes(16, 0);
    for (size_t i = 0; i < matched && i < records.size(); ++i) {
        if (records[i].tag() == tag_block) last_index = records[i].words[1];
        if (records[i].tag() == tag_void) ++causes[(records[i].words[0] >> 20) & 0xF];
    }
    std::ostringstream text;
    auto check = [&text](const std::string& name, uint64_t expected, uint64_t got) {
        if (expected != got) text << "  " << name << ": expected " << expected << ", got " << got << "\n";
    };
    check("SNAP_LAST_INDEX", last_index, w[4]);
    if (!drops_allowed) check("SNAP_RESULTS_DROPPED", 0, w[7]);
    check("snapshot word 48 (no void cause 0)", 0, w[48]);
    for (unsigned cause = 1; cause < 16; ++cause) check("SNAP_VOIDS cause " + std::to_string(cause), causes[cause], w[48 + cause]);
    check("snapshot word 2", 0, w[2]);
    return text.str();
}

std::string compare_event_log(const std::vector<uint32_t>& log, const std::vector<Record>& records, size_t matched,
                              bool whole_stream) {
    matched = std::min(matched, records.size());
    std::vector<uint32_t> expected;
    size_t first = 0;
    if (whole_stream) {
        first = 0;
    } else {
        // the shortest run of whole records at the end that is as long as the log
        size_t words = 0;
        first = matched;
        while (first > 0 && words < log.size()) words += records[--first].words.size();
        if (words != log.size())
            return "event log of " + std::to_string(log.size()) + " words is no run of whole records at the end of the stream\n";
    }
    for (size_t i = first; i < matched; ++i) expected.insert(expected.end(), records[i].words.begin(), records[i].words.end());
    if (log.size() != expected.size())
        return "event log holds " + std::to_string(log.size()) + " words, the result stream " + std::to_string(expected.size()) + "\n";
    for (size_t i = 0; i < log.size(); ++i)
        if (log[i] != expected[i]) {
            char text[160];
            std::snprintf(text, sizeof text, "event log word %zu (record %zu on) reads 0x%08x, the result stream's is 0x%08x\n", i,
                          first, log[i], expected[i]);
            return text;
        }
    return {};
}

}  // namespace tb
