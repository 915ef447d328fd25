// Host side of the register bridge: UDP requests through the PHY model, responses checked and matched
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <vector>

#include "records.hpp"
#include "rgmii_phy.hpp"

namespace tb {

enum class Opcode : uint8_t { read = 0x01, write = 0x02, burst_read = 0x03, burst_write = 0x04, open = 0x10, flash = 0x20, reboot = 0x30 };

enum class Status : uint8_t { ok = 0, busy = 1, state_lost = 2, out_of_order = 3, stale = 4, bad_request = 5,
                              refused_address = 6, refused_order = 7, verify_failed = 8, flash_timeout = 9, none = 0xFF };

const char* status_name(Status status);

struct Request {
    Opcode opcode = Opcode::read;
    uint32_t host_nonce = 0;
    uint32_t bridge_nonce = 0;
    uint32_t sequence = 0;
    uint32_t address = 0;
    uint16_t length = 0;
    uint8_t flash_command = 0;
    std::vector<uint32_t> payload;
    std::vector<uint8_t> raw;  // sent instead of the encoded request when not empty (bad requests)
};

struct Response {
    Opcode opcode = Opcode::read;
    uint32_t host_nonce = 0;
    uint32_t bridge_nonce = 0;
    uint32_t sequence = 0;
    Status status = Status::none;
    std::vector<uint32_t> payload;
    uint64_t time_ps = 0;
};

// Frame building and parsing, as the interface document gives the formats
struct HostAddresses {
    std::array<uint8_t, 6> device_mac{0x02, 0x00, 0x5A, 0x00, 0x00, 0x01};
    std::array<uint8_t, 6> host_mac{0x02, 0x00, 0x5A, 0x00, 0x00, 0x99};
    uint32_t device_ip = 0xC0A80A0A;
    uint32_t host_ip = 0xC0A80A01;
    uint16_t device_port = 17000;
    uint16_t host_port = 50123;
};

std::vector<uint8_t> request_frame(const HostAddresses& addresses, const Request& request, bool udp_checksum = true);
std::vector<uint8_t> request_bytes(const Request& request);
// Checks the Ethernet, IPv4 and UDP layers of a frame from the device and
// returns the bridge response in it; error says what was wrong
bool parse_response(const HostAddresses& addresses, const std::vector<uint8_t>& frame, Response* response, std::string* error);

// One host operation. The client sends it, resends it after its timeout or a
// busy answer, and hands the final response to done().
struct HostOperation {
    Request request;                     // nonces and sequence number are filled in by the client
    bool fresh_sequence = true;          // takes the next sequence number; false keeps request.sequence
    bool keep_nonces = false;            // send the nonces given in request (stale sessions, planted faults)
    unsigned resend_on_busy = 1000;      // busy answers tolerated before the operation fails
    bool expect_no_response = false;     // the device must stay silent (a mem reset cuts the execution)
    bool final_stale = false;            // a stale answer ends the operation instead of being ignored
    bool final_busy = false;             // a busy answer ends the operation instead of a resend
    bool no_wait = false;                // sent, and the script goes on at once; its response is unexpected()
    int duplicate_gap = -1;              // also send a copy this many idle bytes after the request
    int gap_bytes = -1;                  // idle bytes ahead of the first send, -1 for the PHY's minimum gap
    uint64_t timeout_ps = 0;             // resend after this long, 0 for the client's time-out
    unsigned max_resends = 0;            // resends before the operation fails, 0 for the client's limit
    std::function<void(Request&)> prepare;  // last changes to the request, just before its first send
    uint64_t wait_ps = 0;                // for a pause: how long
    std::function<void()> action;        // for a pause or a harness action: run when the operation is reached
    std::function<bool()> until;         // for a wait: holds until this is true
    std::function<void(const Response&)> done;
    std::string label;
};

class HostClient {
public:
    HostClient(RgmiiPhy& phy, const HostAddresses& addresses = HostAddresses{});

    // Script
    void open(uint32_t host_nonce, std::function<void(const Response&)> done = {});
    HostOperation open_operation(uint32_t host_nonce, std::function<void(const Response&)> done = {});
    void read(uint32_t address, std::function<void(uint32_t)> done);
    void write(uint32_t address, uint32_t data, std::function<void(const Response&)> done = {});
    void burst_read(uint32_t address, unsigned words, std::function<void(const std::vector<uint32_t>&)> done);
    void burst_write(uint32_t address, const std::vector<uint32_t>& words, std::function<void(const Response&)> done = {});
    void flash(uint8_t command, uint32_t address, const std::vector<uint32_t>& payload,
               std::function<void(const Response&)> done);
    void reboot(std::function<void(const Response&)> done = {});
    void pause(uint64_t duration_ps);
    void wait_until(std::function<bool()> condition, const std::string& label);
    void act(std::function<void()> action, const std::string& label);
    void raw(const HostOperation& operation);  // any request, with its own checks
    // Reads the address until ready() holds, at most tries times, 2 us apart
    void poll(uint32_t address, std::function<bool(uint32_t)> ready, const std::string& label, unsigned tries = 1000);
    // The operations that script() queues go ahead of those already queued
    void ahead(const std::function<void()>& script);
    // Called at every step, whatever the script is doing, until it returns false
    void watch(std::function<bool()> watcher) { watchers_.push_back(std::move(watcher)); }

    // Harness side
    void step(uint64_t now_ps);          // responses, time-outs and the next operation
    uint64_t next_time(uint64_t now_ps) const;  // a time-out or pause ending after now, UINT64_MAX when none
    bool finished() const { return queue_.empty() && !active_; }
    std::string stuck_at() const { return active_ ? current_.label : queue_.empty() ? "nothing" : queue_.front().label; }
    std::string failure() const { return failure_; }
    void fail(const std::string& text) { if (failure_.empty()) failure_ = "host: " + text; }

    uint32_t host_nonce() const { return host_nonce_; }
    uint32_t bridge_nonce() const { return bridge_nonce_; }
    uint32_t next_sequence() const { return static_cast<uint32_t>(next_sequence_); }
    bool session_open() const { return session_open_; }
    void forget_session() { session_open_ = false; }
    void set_next_sequence(uint32_t sequence) { next_sequence_ = sequence; }
    unsigned sessions_renewed() const { return sessions_renewed_; }
    unsigned requests_sent() const { return requests_sent_; }
    unsigned resends() const { return resends_; }
    unsigned responses() const { return responses_; }
    unsigned busy_answers() const { return busy_total_; }
    std::vector<Response>& unexpected() { return unexpected_; }  // responses matching no outstanding request
    uint64_t timeout_ps = 400000000;  // 400 us in simulated time, far above a register access
    uint64_t busy_retry_ps = 20000000;  // resend this long after a busy answer
    unsigned max_resends = 4;         // then the operation fails
    // Sequence numbers never wrap: past this one the host waits for its
    // outstanding request and opens a new session with a new host nonce
    uint32_t sequence_last = 0xFFFFFFFF;
    bool verbose = false;

private:
    void send(uint64_t now_ps);
    void finish(const Response& response, uint64_t now_ps);

    RgmiiPhy& phy_;
    HostAddresses addresses_;
    std::deque<HostOperation> queue_;
    std::vector<std::function<bool()>> watchers_;
    bool active_ = false;
    HostOperation current_;
    uint64_t sent_at_ = 0;
    uint64_t pause_until_ = 0;
    unsigned busy_answers_ = 0;
    unsigned resends_of_current_ = 0;
    bool retry_after_busy_ = false;
    bool session_open_ = false;
    uint32_t host_nonce_ = 0;
    uint32_t bridge_nonce_ = 0;
    uint64_t next_sequence_ = 0;
    unsigned sessions_renewed_ = 0;
    unsigned requests_sent_ = 0;
    unsigned resends_ = 0;
    unsigned responses_ = 0;
    unsigned busy_total_ = 0;
    std::vector<Response> unexpected_;
    std::string failure_;
};

// Register writes and counter and event-log reads of a top-level case through
// the bridge, each sequence in a session of its own
class CaseAccess {
public:
    explicit CaseAccess(HostClient& host) : host_(host) {}

    // Once ready() holds: open a session and write PHASE_CTRL; done gets the time of the OK
    void write_mode(std::function<bool()> ready, uint32_t phase_ctrl, std::function<void(uint64_t)> done);

    // Counter snapshot (COUNTER_CTRL bit 0) and its 64 words from 0x1100 in
    // one burst. taken() runs when the snapshot's write is answered.
    void read_counters(std::function<void()> taken, std::function<void(const std::vector<uint32_t>&)> done);

    // EVLOG_WRITTEN and then every word of the event log below it
    void read_event_log(std::function<void(const std::vector<uint32_t>&)> done);

private:
    void open_session();

    HostClient& host_;
    uint32_t sessions_ = 0;
};

// The 20 counters of the core's read port (8 p + 2 t bits, 8 p + 2 t + 1
// errors, 16 valid blocks, 17 void records, 18 and 19 slips) from the
// snapshot words
std::vector<uint64_t> snapshot_counters(const std::vector<uint32_t>& words);

// The snapshot's last valid index, void records by cause and dropped
// records against the first `matched` expected records; empty when equal
std::string compare_snapshot_rest(const std::vector<uint32_t>& words, const std::vector<Record>& records, size_t matched,
                                  bool drops_allowed);

// The event log against the first `matched` expected records: all of them
// word for word, or with whole_stream false (a mem reset restarts the log)
// the last of them that it holds, whole records only
std::string compare_event_log(const std::vector<uint32_t>& log, const std::vector<Record>& records, size_t matched,
                              bool whole_stream);

}  // namespace tb
