# EARLIER RELEASES
# Release 1.3 (revision 02) is rebuilt from a clean clone of its release commit inside the build
# folder, by that commit's own make signoff-rev02: release 1.2's flow to its ECO round (the base),
# the revision 02 ECO on it, the sign-off command on the revision 02 configuration with its record
# check against that commit's runs/signoff.csv, the own checks, the equivalence proof and the views.
# The two DEFs are then held against the digests of the release runs (runs 025 and 027). The target
# is not part of CI; it takes about 40 minutes on 15 cores.
RELEASE_1_3_COMMIT = 566bcb6f520e25529721af70a414c7fda3bbd2c7
RELEASE_1_3_DIR = $(PROJECT_ROOT)/build/release_1.3
RELEASE_1_3_DEF_MD5 = 5a18b4762dffc8c3494ab51e46995e31
RELEASE_1_2_DEF_MD5 = be1b163c5cb78c5bf9c173a41d4d9cb5

.PHONY: release-1.3
release-1.3:
	rm -rf $(RELEASE_1_3_DIR)
	git clone --quiet --no-checkout $(PROJECT_ROOT) $(RELEASE_1_3_DIR)
	git -C $(RELEASE_1_3_DIR) checkout --quiet --detach $(RELEASE_1_3_COMMIT)
	$(MAKE) -C $(RELEASE_1_3_DIR) --no-print-directory signoff-rev02 2>&1 | tee $(RELEASE_1_3_DIR).log; \
	    test $${PIPESTATUS[0]} = 0
	cd $(RELEASE_1_3_DIR)/build/flow/results/asap7/carmel_lmm && \
	    echo "$(RELEASE_1_3_DEF_MD5)  rev02/6_final.def" | md5sum -c && \
	    echo "$(RELEASE_1_2_DEF_MD5)  eco/6_final.def" | md5sum -c
	@echo "make release-1.3: release 1.3 and its base release 1.2 rebuilt from $(RELEASE_1_3_COMMIT), signed off, DEFs equal to the release runs'"

# Release 2.1 (revision 03) is the metal-only change of release 2.0. Its scripts and patches stay in
# eco/, outside this build, and run at its release commit, whose make release-2.1 rebuilds release
# 2.0's layout, holds it to the digest of run 035, makes the change and signs it off (runs 038 and
# 039). The target is not part of CI; it takes about 50 minutes on 15 cores.
RELEASE_2_1_COMMIT = 749ad734a5318b719adbb970f1ab9e012051ac92
RELEASE_2_1_DIR = $(PROJECT_ROOT)/build/release_2.1
RELEASE_2_1_DEF_MD5 = 056a181e358f4a6b628fea564910d6a5

.PHONY: release-2.1
release-2.1:
	rm -rf $(RELEASE_2_1_DIR)
	git clone --quiet --no-checkout $(PROJECT_ROOT) $(RELEASE_2_1_DIR)
	git -C $(RELEASE_2_1_DIR) checkout --quiet --detach $(RELEASE_2_1_COMMIT)
	$(MAKE) -C $(RELEASE_2_1_DIR) --no-print-directory release-2.1 2>&1 | tee $(RELEASE_2_1_DIR).log; \
	    test $${PIPESTATUS[0]} = 0
	cd $(RELEASE_2_1_DIR)/build/flow/results/asap7/carmel_lmm/rev03 && \
	    echo "$(RELEASE_2_1_DEF_MD5)  6_final.def" | md5sum -c
	@echo "make release-2.1: release 2.1 and its base release 2.0 rebuilt from $(RELEASE_2_1_COMMIT), signed off, DEF equal to the release run's"

# Release 3.0 (revision 04) was laid out by the flow of its release commit, whose clock and ECO steps
# have changed since. Its make signoff rebuilds it from a clean clone of that commit, signs it off and
# writes its views, and the DEF is held to the digest of run 048. The target is not part of CI; it
# takes about an hour on 15 cores.
RELEASE_3_0_LAYOUT_COMMIT = d448c5000db821cd05a27b9f575aa7998b5784be
RELEASE_3_0_DIR = $(PROJECT_ROOT)/build/release_3.0
RELEASE_3_0_DEF_MD5 = b6caaf4eb7227f1379c7efa4c927a8bb

.PHONY: release-3.0
release-3.0:
	rm -rf $(RELEASE_3_0_DIR)
	git clone --quiet --no-checkout $(PROJECT_ROOT) $(RELEASE_3_0_DIR)
	git -C $(RELEASE_3_0_DIR) checkout --quiet --detach $(RELEASE_3_0_LAYOUT_COMMIT)
	$(MAKE) -C $(RELEASE_3_0_DIR) --no-print-directory signoff 2>&1 | tee $(RELEASE_3_0_DIR).log; \
	    test $${PIPESTATUS[0]} = 0
	cd $(RELEASE_3_0_DIR)/build/flow/results/asap7/carmel_lmm/eco && \
	    echo "$(RELEASE_3_0_DEF_MD5)  6_final.def" | md5sum -c
	@echo "make release-3.0: release 3.0 rebuilt from $(RELEASE_3_0_LAYOUT_COMMIT), signed off, DEF equal to run 048's"
