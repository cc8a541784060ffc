# Inputs of a check, from the environment

# A check sources this after its own fail procedure, which ends the run.

# Return the file that variable name gives, or fail
proc need_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {![file exists $::env($name)]} {
    fail "$name names no file: $::env($name)"
  }
  return $::env($name)
}

# Return the value of variable name, or the default where it is unset or empty
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
