BUILD ?= ../build/model
CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -Werror
LDFLAGS ?= -pthread

LIBRARY_SOURCES = knn_model.cpp scenario.cpp estimate.cpp scene.cpp
LIBRARY_OBJECTS = $(LIBRARY_SOURCES:%.cpp=$(BUILD)/%.o)
HEADERS = $(wildcard *.h)

SCENES = ../tests/cases/scenes/scenes.txt
SCENARIOS = $(wildcard ../tests/cases/scenarios/*.scn)
STUDY = ../runs/study

.PHONY: all test planted scenes scenarios study clean

all: $(BUILD)/knn_model $(BUILD)/knn_scenes $(BUILD)/knn_study $(BUILD)/model_tests

$(BUILD)/%.o: %.cpp $(HEADERS) | $(BUILD)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD)/tests/%.o: tests/%.cpp $(HEADERS) | $(BUILD)/tests
	$(CXX) $(CXXFLAGS) -I. -c $< -o $@

$(BUILD)/libknn_model.a: $(LIBRARY_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(BUILD)/knn_model: $(BUILD)/knn_driver.o $(BUILD)/libknn_model.a
	$(CXX) $(LDFLAGS) $^ -o $@

$(BUILD)/knn_scenes: $(BUILD)/knn_scenes.o $(BUILD)/libknn_model.a
	$(CXX) $(LDFLAGS) $^ -o $@

$(BUILD)/knn_study: $(BUILD)/knn_study.o $(BUILD)/libknn_model.a
	$(CXX) $(LDFLAGS) $^ -o $@

$(BUILD)/model_tests: $(BUILD)/tests/model_tests.o $(BUILD)/libknn_model.a
	$(CXX) $(LDFLAGS) $^ -o $@

$(BUILD) $(BUILD)/tests $(BUILD)/scenes $(BUILD)/scenarios:
	mkdir -p $@

test: $(BUILD)/model_tests $(BUILD)/knn_model
	$(BUILD)/model_tests $(SCENES)
	$(MAKE) scenarios

# the planted run must fail, so its exit status is inverted
planted: $(BUILD)/model_tests
	! KNN_PLANTED_FAULT=1 $(BUILD)/model_tests $(SCENES)

scenarios: $(BUILD)/knn_model | $(BUILD)/scenarios
	@test -n "$(SCENARIOS)" || { echo "no scenarios found"; exit 1; }
	for scenario in $(SCENARIOS); do \
		name=$$(basename $$scenario .scn); \
		$(BUILD)/knn_model $$scenario $(BUILD)/scenarios/$$name.expected || exit 1; \
	done

scenes: $(BUILD)/knn_scenes | $(BUILD)/scenes
	$(BUILD)/knn_scenes $(SCENES) $(BUILD)/scenes

study: $(BUILD)/knn_study scenes
	mkdir -p $(STUDY)
	$(BUILD)/knn_study $(SCENES) $(BUILD)/scenes $(BUILD)/study $(STUDY)/figures.md $(if $(JOBS),--jobs $(JOBS))

clean:
	rm -rf $(BUILD)
