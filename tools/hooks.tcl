proc hook_pre_place {} {
  set_effort normal
}
