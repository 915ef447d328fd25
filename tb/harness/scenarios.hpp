// Host scenarios of the top-level cases: bridge protocol, flash update, readout through the bridge
#pragma once

#include <cstdint>
#include <functional>
#include <string>
#include <vector>

#include "board.hpp"
#include "host.hpp"
#include "samodel/samodel.hpp"
#include "statistics_probe.hpp"

namespace tb {

// What a scenario may use of the harness
struct ScenarioContext {
    HostClient* host = nullptr;
    Board* board = nullptr;
    StatisticsProbe* statistics = nullptr;
    std::function<uint64_t()> now;
    std::function<void(const std::string&)> fail;
    std::function<void(uint64_t)> reset_pin;            // hold the reset pin low this long from now
    std::function<void()> cut_power_in_next_flash_operation;
    std::function<bool()> power_cut;                     // the flash has lost its power
    std::function<bool()> results_done;                  // every expected record has arrived
    std::function<std::vector<uint64_t>()> expected_counters;  // the 20 counters from the expected records
    std::function<void(const std::vector<uint32_t>&)> expect_records;  // appended to the expected result stream
    std::function<size_t()> records_matched;
    std::function<void(bool)> trigger_pin;
    std::function<std::vector<uint64_t>()> record_times;  // when the last word of each matched record left the design
    // rst_mem high intervals, from and until (UINT64_MAX while it is still high)
    std::function<std::vector<std::pair<uint64_t, uint64_t>>()> mem_resets;
    const std::vector<samodel::BlockStimulus>* stimuli = nullptr;   // forwarded symbols of every block
    const samodel::ExpectedStream* expected = nullptr;
    // Set by a scenario whose number of records the design decides (a loop
    // that a stop ends): called with the first word of each design record
    // before it is compared, so that the scenario can append what it expects
    std::function<void(uint32_t)> record_begins;
    std::string plant;  // self-test: a planted host-side fault the scenario's checks must catch
};

// Register addresses of the interface document
namespace reg {
constexpr uint32_t scratch = 0x000C;
constexpr uint32_t reset_ctrl = 0x0010;
constexpr uint32_t reboot = 0x0018;
constexpr uint32_t mdio_ctrl = 0x0110;
constexpr uint32_t sdram_status = 0x0200;
constexpr uint32_t sdram_address = 0x0204;
constexpr uint32_t sdram_data = 0x0208;
constexpr uint32_t evlog_written = 0x020C;
constexpr uint32_t evlog_ctrl = 0x0210;
constexpr uint32_t flash_status = 0x0408;
constexpr uint32_t flash_id = 0x040C;
constexpr uint32_t phase_ctrl = 0x1000;
constexpr uint32_t counter_ctrl = 0x1100;
constexpr uint32_t snap_results_dropped = 0x111C;
constexpr uint32_t snap_void_cause = 0x11C0;  // + 4 c for cause c
constexpr uint32_t hist_ctrl = 0x1200;
constexpr uint32_t hist_status = 0x1204;
constexpr uint32_t hist_held_blocks = 0x1208;
constexpr uint32_t ev_status = 0x1304;
constexpr uint32_t core_source = 0x1004;
constexpr uint32_t cap_ctrl = 0x1400;
constexpr uint32_t cap_config = 0x1404;
constexpr uint32_t cap_post = 0x1408;
constexpr uint32_t cap_status = 0x140C;
constexpr uint32_t cap_done = 0x1410;
constexpr uint32_t cap_missed = 0x1414;
constexpr uint32_t play_ctrl = 0x0300;
constexpr uint32_t play_first = 0x0304;
constexpr uint32_t play_count = 0x0308;
constexpr uint32_t play_mode = 0x030C;
constexpr uint32_t play_status = 0x0310;
constexpr uint32_t play_blocks = 0x0314;
constexpr uint32_t sdram_window = 0x10000000;
constexpr uint32_t histogram_window = 0x10000;
constexpr uint32_t error_vector_window = 0x18000;
}  // namespace reg

// Queues the named scenario's operations and checks. Returns false with a
// message for an unknown name or wrong arguments.
bool build_scenario(const std::vector<std::string>& words, ScenarioContext& context, std::string* error);

// The 64 words of a 256-byte flash page of an image, erased bytes (0xFF) past its end
std::vector<uint32_t> page_words(const std::vector<uint8_t>& image, uint32_t page);

}  // namespace tb
