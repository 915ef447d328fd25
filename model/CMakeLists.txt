cmake_minimum_required(VERSION 3.20)
project(samodel LANGUAGES CXX)

set(CMAKE_CXX_STANDARD 17)
set(CMAKE_CXX_STANDARD_REQUIRED ON)
set(CMAKE_CXX_EXTENSIONS OFF)
set(CMAKE_POSITION_INDEPENDENT_CODE ON)

# -O2 everywhere; -march=native is avoided on purpose (miscompiles on some hosts)
set(CMAKE_CXX_FLAGS_RELEASE "-O2 -DNDEBUG")
if(NOT CMAKE_BUILD_TYPE)
  set(CMAKE_BUILD_TYPE Release)
endif()
add_compile_options(-Wall -Wextra -Wpedantic)

find_package(Threads REQUIRED)

add_library(samodel STATIC
  src/case_file.cpp
  src/channel.cpp
  src/decoder.cpp
  src/fixed_point.cpp
  src/fixed_receiver.cpp
  src/float_receiver.cpp
  src/pattern.cpp
  src/records.cpp
  src/link.cpp
  src/stream.cpp
  src/statistics.cpp
)
target_include_directories(samodel PUBLIC ${CMAKE_CURRENT_SOURCE_DIR}/include)
target_link_libraries(samodel PUBLIC Threads::Threads)

add_executable(samodel_cli src/main.cpp src/accept.cpp)
set_target_properties(samodel_cli PROPERTIES OUTPUT_NAME samodel)
target_link_libraries(samodel_cli PRIVATE samodel)

# Derotator table written by rtl/gen_tables.py, compared entry by entry
set(SAMODEL_DEROTATOR_TABLE "${CMAKE_CURRENT_SOURCE_DIR}/../build/tables/derotator.txt"
    CACHE FILEPATH "Derotator table generated for the RTL")

enable_testing()
foreach(test case decode detector fixed float link mapping phase_search prbs records slip statistics trace)
  add_executable(test_${test} tests/test_${test}.cpp)
  target_link_libraries(test_${test} PRIVATE samodel)
  add_test(NAME ${test} COMMAND test_${test})
endforeach()
target_compile_definitions(test_fixed PRIVATE SAMODEL_DEROTATOR_TABLE="${SAMODEL_DEROTATOR_TABLE}")
