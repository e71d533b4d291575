# Platform config.mk without its SLVT refusal, which the platform check must refuse
/^# Run-time platform: SLVT views are removed/,/^$/d
