# Database to DEF, for sign-off and pictures
read_db $::env(ODB)
write_def $::env(DEF)
