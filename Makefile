# Build of belfry_ahf

include flow/flow.mk
